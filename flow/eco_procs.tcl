# extraction of a database in an OpenROAD process of its own, read at the slow and fast corners
proc ccm_eco_extract {odb name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  set script $::env(RESULTS_DIR)/$name.tcl
  set f [open $script w]
  puts $f "read_db $odb"
  puts $f "source $::env(CCM_FLOW_DIR)/final_names.tcl"
  puts $f "define_process_corner -ext_model_index 0 X"
  puts $f "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $f "write_spef $spef"
  close $f
  file delete -force $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    utl::error FLW 132 "eco: extraction of $odb wrote no $spef"
  }
  # at each corner with the capacitance scale that sign-off gives it (setRC.tcl)
  ccm_read_spef $spef {slow fast}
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

# the detailed router's settings of the route stage (the flow's detail_route.tcl)
proc ccm_eco_route_arguments {report} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  return [concat [list -output_drc $report -verbose 1] $arguments]
}

# Only the new and resized cells are legalized: every other placed cell is locked meanwhile,
# so that its wires stay as the detailed router left them.
proc ccm_eco_legalize_changed {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return [llength $locked]
}

# the nets that the repairs changed: their pins, or a cell on them moved or changed
proc ccm_eco_changed_nets {cells_before nets_before} {
  lassign [ccm_eco_snapshot] cells_after nets_after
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
  return $touched
}

# The pins whose slew or capacitance slack is below the given fraction of their limit, and the
# pins over their fanout limit, as {kind pin slack limit}, read from report_check_types' list of the worst pins in fF and ps.
# The list of violators (-violators) is not used: on run 25's database it left out an SRAM
# output 0.94 fF over its 64 fF limit at slow, which the list of the worst pins shows as
# VIOLATED and sign-off failed.
proc ccm_eco_violators {{margin 0.0}} {
  set report $::env(REPORTS_DIR)/eco_violators.rpt
  set count 1000
  set capacitance_unit [sta::unit_scale_abbreviation capacitance]F
  set time_unit [sta::unit_scale_abbreviation time]s
  set_cmd_units -capacitance fF -time ps
  report_check_types -max_slew -max_capacitance -max_fanout -max_count $count > $report
  set_cmd_units -capacitance $capacitance_unit -time $time_unit
  set f [open $report]
  set lines [split [read $f] "\n"]
  close $f
  set kind ""
  set found {}
  set rows {}
  foreach line $lines {
    if {[regexp {^max (slew|capacitance|fanout)$} $line all word]} {
      set kind $word
      dict set rows $kind 0
    } elseif {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)? ?\((MET|VIOLATED)\)$} $line all name limit value slack]} {
      if {$kind eq ""} {
        utl::error FLW 133 "eco: check line outside a section in $report: $line"
      }
      # the fanout list prints a slack of -1 as a blank
      if {$slack eq ""} {
        if {$kind ne "fanout"} {
          utl::error FLW 137 "eco: no slack in $report: $line"
        }
        set slack [expr {$limit - $value}]
      }
      dict incr rows $kind
      if {$slack >= ($kind eq "fanout" ? 0.0 : $margin * $limit)} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        utl::error FLW 134 "eco: no pin $name from $report"
      }
      # Antenna diodes count as loads in the fanout list but not at sign-off: in run 28 every
      # pin listed over 8 had 2 to 5 loads and the rest diodes.
      if {$kind eq "fanout"} {
        set loads [ccm_eco_loads [sta::sta_to_db_pin $pin]]
        if {$loads <= $limit} {
          continue
        }
        set slack [expr {$limit - $loads}]
      }
      lappend found [list $kind $pin $slack $limit]
    } elseif {[string trim $line] ne "" && ![regexp {^(Pin|-+)} $line]} {
      utl::error FLW 135 "eco: line not read in $report: $line"
    }
  }
  # A section that fills its count may hold more pins inside the margin than it lists.
  dict for {section listed} $rows {
    if {$listed >= $count && [llength [lsearch -all -index 0 $found $section]] >= $count} {
      utl::error FLW 136 "eco: all $count pins of the $section list in $report are inside the margin"
    }
  }
  return $found
}

# input pins on the driver's net, antenna diodes left out
proc ccm_eco_loads {iterm} {
  set net [$iterm getNet]
  set loads 0
  if {$net ne "NULL"} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        incr loads
      }
    }
  }
  return $loads
}

# setup and hold worst slack, and the slew, capacitance and fanout pins over their limits
proc ccm_eco_figures {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set violators [ccm_eco_violators]
  set slew [llength [lsearch -all -index 0 $violators slew]]
  set capacitance [llength [lsearch -all -index 0 $violators capacitance]]
  set fanout [llength [lsearch -all -index 0 $violators fanout]]
  puts [format "eco %s: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance and %d fanout violations" \
    $label $setup $hold $slew $capacitance $fanout]
  return [list $setup $hold $slew $capacitance $fanout]
}

# A pin of the iterm's cell, moved off a macro's edge by the given distance, in microns
proc ccm_eco_beside {iterm distance} {
  lassign [$iterm getAvgXY] ok x y
  set inst [$iterm getInst]
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    set dx [expr {min($x - [$box xMin], [$box xMax] - $x)}]
    set dy [expr {min($y - [$box yMin], [$box yMax] - $y)}]
    set step [ccm_dbu $distance]
    if {$dy <= $dx} {
      set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $step : [$box yMax] + $step}]
    } else {
      set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $step : [$box xMax] + $step}]
    }
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The repair of the violations that the resizer leaves on extracted nets: repair_design reads
# them and changes nothing (on trial 21's database after two rounds it found 43 slew and 69
# capacitance violations inside its margins and inserted no buffer), and it never splits a net
# whose loads are macro pins (two SRAM bit-mask nets with 15 loads each stayed over the fanout
# limit of 8). A macro input with too slow a slew gets a buffer of its own beside its pin, a
# driver over its capacitance or slew limit a strong buffer beside it that takes its loads, and
# a driver over the fanout limit one buffer for each group of loads, grouped along the row.
# Slew and capacitance are taken 2% inside their limits, so that the route of the changed nets
# after the repair does not carry a pin just under its limit over it: on run 25's database after
# the skew step an SRAM output was at 63.09 fF of 64 and an SRAM input at 0.59 ns of 0.60.
proc ccm_eco_electrical {round} {
  set block [ord::get_db_block]
  set count 0
  set done {}
  foreach violator [ccm_eco_violators 0.02] {
    lassign $violator kind pin
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $done [$net getName]]} {
      continue
    }
    set name [$net getName]
    set sta_net [sta::find_net $name]
    if {$kind eq "fanout"} {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
          lassign [$load getAvgXY] ok x y
          lappend loads [list $x $load]
        }
      }
      set limit [expr {int([sta::max_fanout_check_limit])}]
      set loads [lsort -integer -index 0 $loads]
      for {set first 0} {$first < [llength $loads]} {incr first $limit} {
        set group [lmap load [lrange $loads $first [expr {$first + $limit - 1}]] {lindex $load 1}]
        lassign [ccm_eco_beside [lindex $group [expr {[llength $group] / 2}]] 5.0] x y
        insert_buffer -buffer_cell sg13g2_buf_4 -location [list $x $y] -net $sta_net \
          -load_pins [lmap load $group {sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"}] \
          -buffer_name eco${round}_fanout -net_name eco${round}_fanout_net
        incr count
      }
    } elseif {[$iterm isInputSignal]} {
      lassign [ccm_eco_beside $iterm 5.0] x y
      insert_buffer -buffer_cell sg13g2_buf_4 -location [list $x $y] -load_pins $pin \
        -buffer_name eco${round}_load -net_name eco${round}_load_net
      incr count
      continue
    } else {
      lassign [ccm_eco_beside $iterm 3.0] x y
      insert_buffer -buffer_cell sg13g2_buf_8 -location [list $x $y] -net $sta_net \
        -buffer_name eco${round}_drive -net_name eco${round}_drive_net
      incr count
    }
    dict set done $name 1
  }
  puts "eco round $round: $count buffers for the slew, capacitance and fanout violations left"
  return $count
}

# Chains of single-load buffers that the timing repair strings on a path (rebuffer*), of at
# least the given length. In run 29 the ECO's round 1 left chains of 38 and 37 sg13g2_buf_1 in
# the statistics multiplier's paths to u_stats.u_mac.partial, and setup went from -0.836 to
# -1.905 ns on extraction, although the repair ended at -0.131 ns on its estimate.
proc ccm_eco_buffer_chains {length} {
  set next {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![[$inst getMaster] isCoreAutoPlaceable]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
    }
  }
  set fed [dict values $next]
  set chains {}
  dict for {head successor} $next {
    if {$head in $fed} {
      continue
    }
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $length} {
      lappend chains $chain
    }
  }
  return $chains
}
