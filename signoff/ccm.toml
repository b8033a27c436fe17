include = "signoff/ccm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/ccm/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ccm/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ccm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccm_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_out is tied low in the RTL until then"
