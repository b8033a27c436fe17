source $::env(CCM_FLOW_DIR)/clock_queries.tcl

set ::ccm_report [open $::env(REPORTS_DIR)/4_cts_clock.txt w]
proc ccm_put {format args} {
  puts $::ccm_report [format $format {*}$args]
  puts [format $format {*}$args]
}
sta::worst_slack_cmd max
set corners {slow fast}

# slack
ccm_put "%-8s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns
foreach corner $corners {
  ccm_put "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]
}

# register arrivals, the gated ones apart
set gated [ccm_gated_registers]
set groups {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  if {[string match RM_* [get_name [$inst cell]]]} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $inst]]
  set kind [expr {[dict exists $gated $name] ? "gated" : "free"}]
  foreach corner $corners {
    set vertex [lindex [$pin vertices] 0]
    set clock ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      regexp {^\S+ \S+ \S+ (\S+) } [[$paths next] tag] -> clock
    }
    $paths finish
    set time [ccm_arrival $pin $corner]
    if {$time eq "" || $clock eq ""} {
      continue
    }
    dict lappend groups [list $clock $corner all] $time
    dict lappend groups [list $clock $corner $kind] $time
  }
}
proc ccm_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
ccm_put "\n%-6s %-6s %-6s %6s %8s %8s %8s %8s" clock corner group count mean min max spread
foreach clock {clk hclk} {
  foreach corner $corners {
    foreach kind {all free gated} {
      set key [list $clock $corner $kind]
      if {![dict exists $groups $key]} {
        continue
      }
      set values [dict get $groups $key]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      ccm_put "%-6s %-6s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $kind [llength $values] \
        [ccm_mean $values] $low $high [expr {$high - $low}]
    }
  }
}
foreach corner $corners {
  tee -quiet -variable text [list report_clock_skew -setup -corner $corner]
  foreach {match clock} [regexp -all -inline {Clock (\S+)} $text] {
    lappend clocks_seen $clock
  }
  set skews [regexp -all -inline {([-\d.]+) setup skew} $text]
  foreach {match value} $skews clock $clocks_seen {
    ccm_put "report_clock_skew %-6s %-5s %s" $corner $clock $value
  }
  unset clocks_seen
}

# sram clock pins against the mean register arrival
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
ccm_put "\n%-28s %-10s %6s %8s %8s %8s %8s %8s" sram pin corner arrival mean lead own own_lead
foreach inst $srams {
  set own [ccm_neighbour_registers $inst]
  foreach name {A_CLK A_BIST_CLK} {
    set pin [ccm_sta_pin [$inst findITerm $name]]
    foreach corner $corners {
      set mean [ccm_mean [dict get $groups [list clk $corner all]]]
      set time [ccm_arrival $pin $corner]
      if {$time eq ""} {
        ccm_put "%-28s %-10s %6s %8s" [$inst getName] $name $corner none
        continue
      }
      set own_mean [ccm_mean_arrival $own $corner]
      ccm_put "%-28s %-10s %6s %8.3f %8.3f %8.3f %8.3f %8.3f" [$inst getName] $name $corner $time $mean \
        [expr {$mean - $time}] $own_mean [expr {$own_mean - $time}]
    }
  }
}

# slack at the sram pins: into their inputs, and from their read data
proc ccm_worst {paths} {
  if {![llength $paths]} {
    return "none"
  }
  return [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
ccm_put "\n%-28s %6s %10s %10s %10s" sram corner in_setup in_hold out_setup
foreach inst $srams {
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  foreach corner $corners {
    ccm_put "%-28s %6s %10s %10s %10s" [$inst getName] $corner \
      [ccm_worst [find_timing_paths -to $inputs -path_delay max -corner $corner]] \
      [ccm_worst [find_timing_paths -to $inputs -path_delay min -corner $corner]] \
      [ccm_worst [find_timing_paths -through $outputs -path_delay max -corner $corner]]
  }
}

# delay cells in the fan-in of sram inputs, through buffers and delay cells
set on_srams {}
set next_to_srams {}
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [ccm_net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
      dict set next_to_srams [[$driver getInst] getName] 1
    }
    while {$driver ne "NULL" && [regexp {^sg13g2_(dlygate|buf_)} [[[$driver getInst] getMaster] getName]]} {
      set cell [$driver getInst]
      if {[string match sg13g2_dlygate* [[$cell getMaster] getName]]} {
        dict set on_srams [$cell getName] 1
      }
      set input [$cell findITerm A]
      set driver [expr {[$input getNet] eq "NULL" ? "NULL" : [ccm_net_driver [$input getNet]]}]
    }
  }
}
set delay_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    incr delay_cells
  }
}
# largest fanout on a clock net
set widest 0
set widest_net ""
foreach net [[ord::get_db_block] getNets] {
  set loads 0
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    if {[[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK}} {
      set clocked 1
    }
  }
  if {$clocked && $loads > $widest} {
    set widest $loads
    set widest_net [$net getName]
  }
}
ccm_put "\nlargest clock net fanout %d (%s)" $widest $widest_net

ccm_put "\ndelay cells driving sram inputs %d" [dict size $next_to_srams]
ccm_put "delay cells in the fan-in of sram inputs %d" [dict size $on_srams]
ccm_put "delay cells in the design %d" $delay_cells
close $::ccm_report
