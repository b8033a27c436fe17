# ECO on the detailed-routed database, before fill cells.
#
# Timing, slew and capacitance are read on parasitics extracted from the routed wires, at the
# slow and fast corners. What fails is repaired by the resizer with the same cell lists and
# the same functional constraints as the earlier stages. Only the new and resized cells are
# legalized (every other cell is locked meanwhile), and only the nets whose pins or cells
# changed lose their wires and get new global routes; the detailed router then routes those
# nets beside the wires it left, with the antenna rounds of the route stage.
#
# The extraction runs in an OpenROAD process of its own on the same database. Extraction in
# this session orders every wire into branches from junctions and drops the detailed router's
# patches: with the changed nets routed beside wires so rewritten, the router's first round
# counted over 500,000 violations (runs/17). Taking out every signal wire and routing the whole
# block again from its global routes avoided that, but on run 18's database that route had not
# converged after 16 rounds (68 violations left in one spot under the north row, where global
# route had left one overflow) and took 2.5 hours. That whole-block route stays as the fallback
# when the router stops on the kept wires.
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

# extraction of a database in an OpenROAD process of its own, read at the slow and fast corners
proc ccm_eco_extract {odb name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  set script $::env(RESULTS_DIR)/$name.tcl
  set f [open $script w]
  puts $f "read_db $odb"
  puts $f "define_process_corner -ext_model_index 0 X"
  puts $f "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $f "write_spef $spef"
  close $f
  file delete -force $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    utl::error FLW 132 "eco: extraction of $odb wrote no $spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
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

# Parasitics estimated from the placement first, then the extracted ones over them: the resizer
# then estimates each net that it changes from its pins' places. Without an estimate it took the
# changed nets as wires without load ("EST-0027 no estimated parasitics. Using wire load
# models"), and on run 18's database 54 slew and 32 capacitance violations were left after the
# ECO's route. The estimate from the global routes is not used: the resizer then routes each
# changed net again during the repairs, and on run 20's database that stopped the hold repair
# with GRT-0232 (routing congestion too high).
estimate_parasitics -placement
ccm_eco_extract $::env(RESULTS_DIR)/5_2_detail.odb 5_2_eco_before
lassign [ccm_eco_figures before] setup hold slew capacitance

if {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0} {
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

  # Only the new and resized cells are legalized: every other placed cell is locked meanwhile,
  # so that its wires stay as the detailed router left them.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] unchanged cells locked while the new and resized cells are legalized"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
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

  # The incremental global route takes out the wires of the nets it routes again; any changed
  # net that still has its wire loses it here.
  set removed 0
  set unwired 0
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
    incr unwired
  }
  puts "eco: $unwired changed nets without wires ($removed taken out here), routed again beside the kept wires"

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
  if {[catch {detailed_route {*}$arguments} message]} {
    # the fallback: every signal wire out, the whole block routed again from its global routes
    puts "eco: the detailed route beside the kept wires stopped ($message)"
    set removed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    puts "eco: $removed signal wires taken out, the block is routed again from its global routes"
    detailed_route {*}$arguments
  }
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
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  # the written database extracted in a process of its own, as before the repairs
  ccm_eco_extract $::env(RESULTS_DIR)/5_2_route.odb 5_2_eco_after
  ccm_eco_figures after
}
