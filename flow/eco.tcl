# ECO on the detailed-routed database, before fill cells.
#
# Timing, slew and capacitance are read on parasitics extracted from the routed wires, at the
# slow and fast corners. What fails is repaired by the resizer with the same cell lists and
# the same functional constraints as the earlier stages, the moved and new cells are legalized,
# and the nets whose pins or cells changed get new global routes. Then every signal wire is
# taken out and the block is routed again in detail from the global routes, with the antenna
# rounds of the route stage.
#
# Routing only the changed nets and keeping the other wires failed twice: a re-read routed
# wire that ends on an extended pin-access point is joined with the next path into a diagonal
# segment (DRT-1010, run 09's database), and with those wires rewritten, the router's first
# round on run 15's database counted over 500,000 violations against wires that extraction
# had reordered into branches and stripped of their patches (runs/17). A fresh detailed route
# keeps the global routes, so the repaired timing stays close to what the repairs saw.
#
# The stage writes 5_2_route.odb from 5_2_detail.odb (the detailed router's result), so that it
# can run again without routing the block again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_detail.odb 5_1_grt.sdc
source $::env(CCM_FLOW_DIR)/plan.tcl

# port delays follow the built tree, as in the clock-tree and global-route steps
set ::clock_tree_built 1
source $::env(CCM_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc ccm_eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc ccm_eco_figures {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
    $label $setup $hold $slew $capacitance]
  return [list $setup $hold $slew $capacitance]
}

# each cell's master and place, and each net's pins, to find the nets to route again
proc ccm_eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return [list $cells $nets]
}

if {![grt::have_routes]} {
  utl::error FLW 130 "eco: the routed database carries no global routes to route changes incrementally"
}

ccm_eco_extract 5_2_eco_before
lassign [ccm_eco_figures before] setup hold slew capacitance

if {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0} {
  # the detailed router's database as it was: the extraction above has reordered its wires
  puts "eco: nothing to repair"
  file copy -force $::env(RESULTS_DIR)/5_2_detail.odb $::env(RESULTS_DIR)/5_2_route.odb
} else {
  lassign [ccm_eco_snapshot] cells_before nets_before
  set_dont_use $::env(DONT_USE_CELLS)
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  global_route -start_incremental
  # Slew and capacitance are repaired 20% inside their limits, because the detailed route
  # after the repairs changes the nets: in run 17 the ECO repaired 154 nets to their limits,
  # and after its route 75 slew and 72 capacitance violations were left.
  set ::env(SLEW_MARGIN) 20
  set ::env(CAP_MARGIN) 20
  repair_design_helper
  # Setup is repaired to the extracted figures themselves. Hold gets a margin, because the
  # detailed route after the repairs moves hold slack: in run 17 the ECO's hold repair was
  # followed by -0.023 ns after its route on the flow's extraction and -0.005 ns at sign-off.
  set ::env(SETUP_SLACK_MARGIN) 0.0
  set ::env(HOLD_SLACK_MARGIN) 0.05
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  lassign [ccm_eco_snapshot] cells_after nets_after

  # the nets that the repairs changed: their pins, or a cell on them moved or changed
  set touched {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
      continue
    }
    foreach pin $pins {
      set cell [lindex $pin 0]
      if {![dict exists $cells_before $cell] || [dict get $cells_before $cell] ne [dict get $cells_after $cell]} {
        dict set touched $name 1
        break
      }
    }
  }
  puts "eco: [dict size $touched] nets changed by the repairs"
  # congestion left by global route stays allowed here, so that the changes still reach the
  # detailed router (the incremental route stops on it otherwise, GRT-0116)
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco: $removed signal wires taken out, the block is routed again from its global routes"

  # the route stage's settings and antenna rounds (the flow's detail_route.tcl)
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set arguments [concat [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1] $arguments]
  detailed_route {*}$arguments
  set rounds 1
  if {[repair_antennas]} {
    detailed_route {*}$arguments
  }
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$arguments
    incr rounds
  }
  if {![design_is_routed]} {
    utl::error FLW 131 "eco: nets left unrouted after the ECO route"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  global_connect
  # Written before the extraction: extraction orders every wire into branches from junctions and
  # drops the detailed router's patches, which left 9,732 minimum-area markers at sign-off (run 17).
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  ccm_eco_extract 5_2_eco_after
  ccm_eco_figures after
}
