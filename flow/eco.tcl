# ECO on the detailed-routed database, before fill cells.
#
# Timing, slew and capacitance are read on parasitics extracted from the routed wires, at the
# slow and fast corners. What fails is repaired by the resizer with the same cell lists and
# the same functional constraints as the earlier stages. Only the new and resized cells are
# legalized (every other cell is locked meanwhile), and only the nets whose pins or cells
# changed lose their wires and get new global routes; the detailed router then routes those
# nets beside the wires it left, with the antenna rounds of the route stage. Rounds follow, each
# on the extraction of the last one's routes, until nothing is left to repair, a round gains
# nothing or CCM_ECO_ROUNDS (4 unless set) have run.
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
# Instances named after nets are renamed first, as in the finish stage: the extraction names a
# net's nodes NET:N, and with an instance of the same name read_spef takes them for its pins
# (938 STA-1652 warnings on trial 21's clock nets, before the clock-tree step named its nets).
source $::env(CCM_FLOW_DIR)/final_names.tcl

# port delays follow the built tree, as in the clock-tree and global-route steps
set ::clock_tree_built 1
source $::env(CCM_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $::env(CCM_FLOW_DIR)/eco_procs.tcl
source $::env(CCM_FLOW_DIR)/sram_diodes.tcl

# the signal nets that the detailed router's last report names
proc ccm_eco_violation_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set f [open $report]
  set text [read $f]
  close $f
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

if {![grt::have_routes]} {
  utl::error FLW 130 "eco: the routed database carries no global routes to route changes incrementally"
}

# Parasitics are estimated from the placement first and the extracted ones read over them, so
# that the resizer estimates each net it changes from its pins' places. Without the estimate it
# takes a changed net as a wire without load ("EST-0027"): on the database of trial 21 (run 22's
# flow to detailed routing) its first round then left a sg13g2_buf_1 of its own on 294 fF and
# ended at -1.131 ns with 43 slew violations, against -0.842 ns and 7 with the estimate; on run
# 20's database -2.982 against -1.553 ns. Only run 18's database, before the clock taps avoided
# the towers, went the other way (runs/20). Estimates from the global routes are not used: the
# resizer then routes each changed net again, which stopped run 20's hold repair with GRT-0232.
estimate_parasitics -placement
ccm_eco_extract $::env(RESULTS_DIR)/5_2_detail.odb 5_2_eco_before
lassign [ccm_eco_figures before] setup hold slew capacitance fanout

# the route stage's settings and antenna rounds (the flow's detail_route.tcl)
set arguments [ccm_eco_route_arguments $::env(REPORTS_DIR)/5_2_eco_drc.rpt]
# The route beside the kept wires gets 32 rounds: its rounds take one to two minutes at 8
# threads, and in run 20 its 16 rounds ended at one short. The whole-block fallback keeps the
# route stage's limit.
set kept_rounds 32

# one round: repairs on the parasitics read last, legalization of the new and resized cells,
# and the detailed route of the changed nets
# A round after the first whose repairs stop on an error of the resizer returns 0 before
# anything is routed or written, and the rounds end there with the best round's database. In
# run 27 the resizer stopped at the start of round 4 with RSZ-0074 ("Failed to build tree from
# global routes ... found route to 5 pins, expected 6", on a net that round 3 had changed); the
# make rule then went on with round 3's database, as it does for any failed ECO, and failed
# make signoff at its end although nothing of round 4 had been kept. The error is printed, and
# the run's record names it. An error in round 1, or in the routes, still fails the stage.
# Buffer chains of four or more are taken out after the timing repair, and the electrical repair
# runs again on the nets they leave. remove_buffers with no name strips every buffer, the clock
# tree's too, so it is called only with names.
proc ccm_eco_remove_chains {round} {
  set chains [ccm_eco_buffer_chains 4]
  if {![llength $chains]} {
    puts "eco round $round: no buffer chain of 4 or more"
    return
  }
  set names [concat {*}$chains]
  puts "eco round $round: [llength $chains] buffer chains of [join [lmap chain $chains {llength $chain}] {, }] cells taken out"
  remove_buffers {*}$names
  repair_design_helper
}

proc ccm_eco_round {round arguments kept_rounds} {
  set block [ord::get_db_block]
  lassign [ccm_eco_snapshot] cells_before nets_before
  global_route -start_incremental
  # Slew and capacitance are repaired 20% inside their limits, because the detailed route
  # after the repairs changes the nets: in run 17 the ECO repaired 154 nets to their limits,
  # and after its route 75 slew and 72 capacitance violations were left.
  set ::env(SLEW_MARGIN) 20
  set ::env(CAP_MARGIN) 20
  # Setup is repaired to the extracted figures themselves. Hold gets a margin, because the
  # detailed route after the repairs moves hold slack: in run 17 the ECO's hold repair was
  # followed by -0.023 ns after its route on the flow's extraction and -0.005 ns at sign-off.
  set repairs {
    repair_design_helper
    ccm_eco_electrical $round
    set ::env(SETUP_SLACK_MARGIN) 0.0
    set ::env(HOLD_SLACK_MARGIN) 0.05
    repair_timing_helper
    ccm_eco_remove_chains $round
  }
  if {$round == 1} {
    eval $repairs
  } elseif {[catch $repairs message]} {
    puts "eco round $round: the repairs stopped ($message); the rounds end, nothing of round $round is kept"
    return 0
  }

  set locked [ccm_eco_legalize_changed $cells_before]
  puts "eco round $round: $locked unchanged cells locked while the new and resized cells are legalized"
  # diodes for the SRAM pins that the repairs buffered (flow/sram_diodes.tcl), on the sites that
  # the legalized repairs leave free, and routed with the other new cells
  puts "eco round $round: [ccm_sram_diodes] SRAM diodes added"
  ccm_eco_legalize_changed $cells_before
  set touched [ccm_eco_changed_nets $cells_before $nets_before]
  puts "eco round $round: [dict size $touched] nets changed by the repairs"
  # congestion left by global route stays allowed here, so that the changes still reach the
  # detailed router (the incremental route stops on it otherwise, GRT-0116)
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt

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
  puts "eco round $round: $unwired changed nets without wires ($removed taken out here), routed again beside the kept wires"

  set kept [concat $arguments [list -droute_end_iter $kept_rounds]]
  set arguments [concat $arguments [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]]
  if {[catch {detailed_route {*}$kept} message]} {
    # the fallback: every signal wire out, the whole block routed again from its global routes
    puts "eco round $round: the detailed route beside the kept wires stopped ($message)"
    set removed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    puts "eco round $round: $removed signal wires taken out, the block is routed again from its global routes"
    detailed_route {*}$arguments
  }
  # Antenna rounds, four at most: their diodes and jumpers change few nets, which are routed
  # beside the rest. Run 20's ECO ended its two rounds with one net over the ratio (214 against
  # 200 at sign-off).
  set rounds 1
  if {[repair_antennas]} {
    detailed_route {*}$kept
  }
  while {[check_antennas] && $rounds < 4} {
    repair_antennas
    detailed_route {*}$kept
    incr rounds
  }
  # The last violations: the signal nets that the router's report names lose their wires and are
  # routed again beside the rest, at most twice. In run 20 the ECO's route ended at two shorts on
  # one net, u_bist_west.picked[11], against VDD and a neighbour, unchanged over its last rounds.
  for {set pass 1} {$pass <= 2} {incr pass} {
    set names [ccm_eco_violation_nets $::env(REPORTS_DIR)/5_2_eco_drc.rpt]
    if {[llength $names] == 0} {
      break
    }
    foreach name $names {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco round $round: [llength $names] nets with violations left routed again ($pass)"
    detailed_route {*}$kept
  }
  if {![design_is_routed]} {
    utl::error FLW 131 "eco: nets left unrouted after round $round's route"
  }
  return 1
}

# Rounds until nothing is left to repair or a round gains nothing, at most CCM_ECO_ROUNDS (4
# unless set). Each round repairs on the extraction of the last one's routes, since the estimate
# of the changed nets misses: on trial 21's database the first round's repairs reported setup
# met, and its route was extracted at -0.842 ns; the second round took that to -0.589 ns.
if {$setup >= 0 && $hold >= 0 && $slew + $capacitance + $fanout == 0} {
  puts "eco: nothing to repair"
  file copy -force $::env(RESULTS_DIR)/5_2_detail.odb $::env(RESULTS_DIR)/5_2_route.odb
} else {
  set_dont_use $::env(DONT_USE_CELLS)
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set last [expr {[info exists ::env(CCM_ECO_ROUNDS)] ? $::env(CCM_ECO_ROUNDS) : 4}]
  # A round can end worse than the one before (on trial 21's database the third round went from
  # -0.589 to -0.922 ns), so each round's database is kept when it is the best so far: first by
  # the count of slew, capacitance and fanout violations, then by the sum of setup and hold misses.
  # A pin beyond its slew or capacitance limit is timed outside its Liberty tables, so a round's
  # slack is only taken as it stands once it has fewer such pins. In run 28 round 1 (-0.292 ns,
  # one capacitance pin) was kept over round 2 (-0.326 ns, none), and sign-off failed on both
  # setup and that pin.
  set best_score {}
  set best_round 0
  for {set round 1} {$round <= $last} {incr round} {
    if {![ccm_eco_round $round $arguments $kept_rounds]} {
      break
    }
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
    global_connect
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
    # the written database extracted in a process of its own, as before the repairs
    ccm_eco_extract $::env(RESULTS_DIR)/5_2_route.odb 5_2_eco_round$round
    set before [list $setup $hold [expr {$slew + $capacitance + $fanout}]]
    lassign [ccm_eco_figures "after round $round"] setup hold slew capacitance fanout
    set score [list [expr {$slew + $capacitance + $fanout}] [expr {min($setup, 0.0) + min($hold, 0.0)}]]
    if {$best_round == 0 || [lindex $score 0] < [lindex $best_score 0]
        || ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] > [lindex $best_score 1] + 0.001)} {
      set best_score $score
      set best_round $round
      file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_eco_best.odb
    }
    if {$setup >= 0 && $hold >= 0 && $slew + $capacitance + $fanout == 0} {
      break
    }
    lassign $before setup_before hold_before electrical_before
    if {$setup < $setup_before + 0.01 && $hold < $hold_before + 0.01
        && $slew + $capacitance + $fanout >= $electrical_before} {
      puts "eco: round $round gained nothing, no further round"
      break
    }
  }
  if {$best_round != $round} {
    puts "eco: the database of round $best_round is kept, the best of the rounds"
    file copy -force $::env(RESULTS_DIR)/5_2_eco_best.odb $::env(RESULTS_DIR)/5_2_route.odb
  }
  file delete $::env(RESULTS_DIR)/5_2_eco_best.odb
}
