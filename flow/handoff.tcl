set out $::env(CCM_VIEW_DIR)

# extraction leaves a file of net totals in the working folder
cd $out/run

if {$::env(CCM_VIEW_STEP) eq "abstract"} {
  read_db $::env(CCM_VIEW_ODB)

  # Every layer that holds a shape of the block is obstructed over the whole outline.
  # TopMetal2 holds none, so it stays free for the chip.
  write_abstract_lef -bloat_occupied_layers $out/ccm.lef

  # The abstract leaves metal fill out, so fill on TopMetal2 would reach the GDS unseen.
  set top [[ord::get_db_tech] findLayer TopMetal2]
  set fills 0
  foreach fill [[ord::get_db_block] getFills] {
    if {[$fill getTechLayer] eq $top} {
      incr fills
    }
  }
  if {$fills} {
    error "$fills fill shapes on TopMetal2"
  }

  # The fill cell names come from the generated set-up. A name that is not a master would
  # leave fill cells in the netlists without a word from write_verilog.
  foreach cell $::env(FILL_CELLS) {
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
      error "fill cell $cell is not in the libraries"
    }
  }

  # netlists
  write_verilog -remove_cells $::env(FILL_CELLS) $out/ccm.v
  write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $out/ccm_pg.v
  exit
}

# Only this corner's libraries are loaded. With both corners, the fast model takes the
# slow clock-to-output delays.
set corner $::env(CCM_VIEW_STEP)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(CCM_VIEW_ODB)

# The kit's rules hold a single model, index 0, so every corner is extracted with it, and
# the capacitance is then scaled to the corner as sign-off scales it (max RC at slow, min RC
# at fast; ccm_cap_scale in the flow set-up's setRC.tcl), resistance as extracted.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
set scale [ccm_cap_scale $corner]
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
puts "parasitics of $corner: capacitance scaled by $scale"
write_spef $out/ccm_$corner.spef

# an unrouted block only draws a warning and no file
if {![file exists $out/ccm_$corner.spef]} {
  error "no parasitics extracted for $corner"
}

# timing model
read_sdc $::env(CCM_VIEW_SDC)
read_spef $out/ccm_$corner.spef
set_propagated_clock [all_clocks]
report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ccm_$corner -cell_name ccm $out/ccm_$corner.lib
