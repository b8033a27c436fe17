# Global routing of the clock-tree database, then design and timing repair on global-route
# parasitics with incremental rerouting, the antenna diodes at the SRAMs' pins and antenna
# repair. The stock step cannot allow congestion in its incremental routes (GRT-0116 stops the
# run), so every route of this step allows it, and a congested run still repairs and reaches
# detailed routing to show where it fails.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(CCM_FLOW_DIR)/plan.tcl

# port delays follow the built tree, as in the clock-tree step
set ::clock_tree_built 1
source $::env(CCM_SDC_FILE)

# nets that the clock tree gave a non-default rule; scripts/clock_ndr_check.py reads the two
# counts and the names of nets that lost it from this log
proc ccm_ndr_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
set ndr_before [ccm_ndr_nets]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)

pin_access
set congestion $::env(REPORTS_DIR)/congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_metrics 5 "global route before repair"

set markers 0
if {[file exists $congestion]} {
  set input [open $congestion]
  while {[gets $input line] >= 0} {
    if {[string match *bbox* $line]} {
      incr markers
    }
  }
  close $input
}

puts "global route: $markers overflow markers before the repairs"
set ::env(SETUP_SLACK_MARGIN) [ccm_stage_margin grt setup]
set ::env(HOLD_SLACK_MARGIN) [ccm_stage_margin grt hold]

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
# a diode beside each SRAM input and each cell input that an SRAM drives (flow/sram_diodes.tcl),
# on the sites that the legalized repairs leave free
source $::env(CCM_FLOW_DIR)/sram_diodes.tcl
set diodes [ccm_sram_diodes]
puts "sram diodes: $diodes added after the repairs"
detailed_placement
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt

repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect
estimate_parasitics -global_routing

set branches [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] sram_branch_*]]
puts "global route: $branches SRAM net branch buffers after the repairs"

report_metrics 5 "global route"

set ndr_after [ccm_ndr_nets]
foreach name $ndr_before {
  if {[lsearch -exact $ndr_after $name] < 0} {
    puts "clock NDR: lost on $name"
  }
}
puts "clock NDR: [llength $ndr_before] nets with a non-default rule before global route, [llength $ndr_after] after"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
