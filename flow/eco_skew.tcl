source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(CCM_FLOW_DIR)/plan.tcl
source $::env(CCM_FLOW_DIR)/final_names.tcl

set ::clock_tree_built 1
source $::env(CCM_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(CCM_FLOW_DIR)/eco_procs.tcl
set block [ord::get_db_block]
file delete -force $::env(RESULTS_DIR)/5_2_skew.odb

# worst slack of the paths that the arguments select, or 1e30 where there is none
proc ccm_skew_worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1e30
  }
  return [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]]
}

proc ccm_skew_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# the registers' setup at D and from Q at slow, and hold at D at fast
proc ccm_skew_slacks {registers} {
  set setup [tcl::mathfunc::min {*}[lmap cell $registers {ccm_skew_worst -path_delay max -scenes slow -to $cell}]]
  set launch [tcl::mathfunc::min {*}[lmap cell $registers {ccm_skew_worst -path_delay max -scenes slow -from $cell}]]
  set hold [tcl::mathfunc::min {*}[lmap cell $registers {ccm_skew_worst -path_delay min -scenes fast -to $cell}]]
  return [list $setup $launch $hold]
}

# the pins whose slew is over the limit at the worse loaded corner, as {name ps}
proc ccm_skew_slew_over {pins limit} {
  set over {}
  foreach pin $pins {
    set slew [expr {1000.0 * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return $over
}

estimate_parasitics -placement
ccm_eco_extract $::env(RESULTS_DIR)/5_2_route.odb 5_2_skew_before
lassign [ccm_eco_figures "skew, before"] setup_before hold_before slew_before capacitance_before fanout_before

lassign [ccm_eco_snapshot] cells_before nets_before
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# slew, capacitance and fanout left by the ECO's kept round
set buffers 0
if {$slew_before + $capacitance_before + $fanout_before > 0} {
  set buffers [ccm_eco_electrical skew]
}

# Flip-flops that miss setup at slow are grouped by their clock net. Port registers keep their
# clock, because the clock checks hold them within 0.5 ns of the clock's mean arrival. The
# endpoints are read before any other search, which frees the paths found here.
set groups {}
set endpoints [lmap end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max 0] {get_full_name [get_property $end endpoint]}]
foreach name $endpoints {
  set pin [get_pins $name]
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set clock_pin [ccm_skew_pin $cell CLK]
  set output_pin [ccm_skew_pin $cell Q]
  if {$clock_pin eq "" || $output_pin eq ""} {
    continue
  }
  if {[ccm_skew_worst -path_delay max -from [all_inputs] -to $pin] < 1e29
      || [ccm_skew_worst -path_delay max -from $output_pin -to [all_outputs]] < 1e29} {
    puts "skew: [get_full_name $cell] is a port register, left on its clock"
    continue
  }
  set net [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet]
  dict lappend groups [$net getName] $cell
}
puts "skew: [dict size $groups] clock nets with registers to delay"

# Each group gets the shortest delay cell that leaves 0.05 ns of setup at its registers and on
# the paths they launch, so that it takes the least hold slack at fast. A group that no cell
# fits, even inside the margin (below), keeps its clock.
set delays {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set target 0.05
set moved 0
set watched {}

# Sign-off limits clock pin slew to 150 ps at typical, and this session loads only slow and
# fast, so the moved clock pins and the delay cells' inputs are held to 150 ps at the worse of
# the two, which is slow: stricter than sign-off. A group over it on the estimate keeps its
# clock, and the step is dropped if a pin is over it on the extraction of its routes. In run
# 28's trial u_bist_north.rdata[16], alone behind a sg13g2_dlygate4sd1_1, had 248 ps at typical.
set slew_limit 150.0
if {[info exists ::env(CCM_SKEW_CLOCK_SLEW_PS)]} {
  set slew_limit [expr {double($::env(CCM_SKEW_CLOCK_SLEW_PS))}]
}

dict for {leaf registers} $groups {
  set pins [lmap cell $registers {ccm_skew_pin $cell CLK}]
  set xs [lmap cell $registers {lindex [[sta::sta_to_db_inst $cell] getLocation] 0}]
  set ys [lmap cell $registers {lindex [[sta::sta_to_db_inst $cell] getLocation] 1}]
  set x [ccm_um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  set y [ccm_um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  lassign [ccm_skew_slacks $registers] setup launch hold
  set leaf_net [$block findNet $leaf]
  insert_buffer -buffer_cell [lindex $delays 0] -location [list $x $y] -net [get_nets $leaf] \
    -load_pins $pins -buffer_name skew_delay -net_name skew_clk
  set net [[[sta::sta_to_db_inst [lindex $registers 0]] findITerm CLK] getNet]
  set inst [[$net getFirstOutput] getInst]
  $net setSigType [$leaf_net getSigType]
  set fits 0
  foreach master $delays {
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [get_cells [$inst getName]] $master
    }
    lassign [ccm_skew_slacks $registers] setup_after launch_after hold_after
    if {$setup_after >= $target && $launch_after >= $target} {
      set fits 1
      break
    }
  }
  # Where no cell leaves the 0.05 ns on both sides, the cell that leaves most on the worse side
  # is taken if that is still positive, sg13g2_buf_1 among them: a_op[6] in run 25 missed setup
  # by 0.085 ns and launched paths with 0.223 ns, so only a delay between 0.135 and 0.173 ns
  # would have met the margin, and every delay cell is longer. The extraction after the route
  # then decides whether the step is kept.
  if {!$fits} {
    set best ""
    set best_slack 0.0
    foreach master [concat sg13g2_buf_1 $delays] {
      if {[[$inst getMaster] getName] ne $master} {
        replace_cell [get_cells [$inst getName]] $master
      }
      lassign [ccm_skew_slacks $registers] setup_after launch_after hold_after
      if {min($setup_after, $launch_after) > $best_slack} {
        set best $master
        set best_slack [expr {min($setup_after, $launch_after)}]
      }
    }
    if {$best ne ""} {
      if {[[$inst getMaster] getName] ne $best} {
        replace_cell [get_cells [$inst getName]] $best
      }
      lassign [ccm_skew_slacks $registers] setup_after launch_after hold_after
      set fits 1
      puts [format "skew: inside the margin, %s leaves %.3f ns on the worse side" $best $best_slack]
    }
  }
  set checked [concat $pins [ccm_skew_pin [get_cells [$inst getName]] A]]
  if {$fits} {
    foreach entry [ccm_skew_slew_over $checked $slew_limit] {
      lassign $entry pin_name pin_slew
      puts [format "skew: %s at %.1f ps of slew behind %s on the estimate, over %.0f ps" \
        $pin_name $pin_slew [[$inst getMaster] getName] $slew_limit]
      set fits 0
    }
  }
  set names [join [lmap cell $registers {get_full_name $cell}]]
  if {!$fits} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $leaf_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    puts [format "skew: %s on %s, setup %.3f, launched %.3f: no delay cell fits, clock kept" $names $leaf $setup $launch]
    continue
  }
  incr moved [llength $registers]
  lappend watched {*}$checked
  puts [format "skew: %s on %s behind %s, setup %.3f -> %.3f, launched %.3f -> %.3f (slow), hold %.3f -> %.3f (fast)" \
    $names $leaf [[$inst getMaster] getName] $setup $setup_after $launch $launch_after $hold $hold_after]
}

if {$moved == 0 && $buffers == 0} {
  puts "skew: no register moved and no buffer added, the ECO's database stays"
} else {
  # Hold is repaired to just under its worst slack before the step, so that only the paths
  # that the step moved are repaired.
  set margin [expr {max(0.0, min(0.05, $hold_before - 0.002))}]
  repair_timing -hold -hold_margin $margin -verbose
  ccm_eco_figures "skew, on the estimate"

  set locked [ccm_eco_legalize_changed $cells_before]
  set touched [ccm_eco_changed_nets $cells_before $nets_before]
  puts "skew: $locked unchanged cells locked, [dict size $touched] nets changed"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_skew.rpt
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # the changed nets beside the kept wires, and the antenna rounds
  set arguments [concat [ccm_eco_route_arguments $::env(REPORTS_DIR)/5_2_skew_drc.rpt] \
    [list -droute_end_iter 32]]
  detailed_route {*}$arguments
  set rounds 0
  while {[check_antennas] && $rounds < 4} {
    repair_antennas
    detailed_route {*}$arguments
    incr rounds
  }
  if {![design_is_routed]} {
    utl::error FLW 140 "skew: nets left unrouted"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/skew_antennas.log
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_2_skew.odb

  # Kept when the extraction of its routes has fewer slew, capacitance and fanout violations, or
  # as many and better setup, and hold no worse, by the ECO's order of rounds, and no moved clock
  # pin or delay cell input is over the slew limit. In run 28 the step put 14 buffers on the pins
  # that the ECO had left, lost 0.011 ns of setup, and was dropped.
  ccm_eco_extract $::env(RESULTS_DIR)/5_2_skew.odb 5_2_skew_after
  lassign [ccm_eco_figures "skew, after"] setup hold slew capacitance fanout
  set electrical [expr {$slew + $capacitance + $fanout}]
  set electrical_before [expr {$slew_before + $capacitance_before + $fanout_before}]
  set over [ccm_skew_slew_over $watched $slew_limit]
  foreach entry $over {
    lassign $entry pin_name pin_slew
    puts [format "skew: %s at %.1f ps of slew on the extraction, over %.0f ps" $pin_name $pin_slew $slew_limit]
  }
  puts [format "skew: %d moved clock pins and delay cell inputs checked, %d over %.0f ps" \
    [llength $watched] [llength $over] $slew_limit]
  if {[llength $over]} {
    puts "skew: clock slew over the limit, the ECO's database stays"
    file delete $::env(RESULTS_DIR)/5_2_skew.odb
  } elseif {$hold >= min(0.0, $hold_before) - 0.001
      && ($electrical < $electrical_before
          || ($electrical == $electrical_before && $setup > $setup_before + 0.001))} {
    puts "skew: the step's database is kept"
  } else {
    puts "skew: no gain on the extraction, the ECO's database stays"
    file delete $::env(RESULTS_DIR)/5_2_skew.odb
  }
}
