source $::env(CCM_FLOW_DIR)/plan.tcl

proc ccm_iterm_center {iterm} {
  lassign [ccm_box_um [$iterm getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc ccm_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc ccm_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock arrival of a rising edge at a pin, midway between early and late, in ns
proc ccm_arrival {pin corner} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  return [sta::time_sta_ui $middle]
}

# the instances one net feeds, by master kind
proc ccm_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc ccm_is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc ccm_is_clock_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

# tree buffers that the clock port reaches through buffers only, so never behind a gate;
# their slow arrivals go to ::ccm_tap_arrivals
proc ccm_free_tree_buffers {port} {
  sta::worst_slack_cmd max
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach inst [ccm_loads $net] {
      if {[ccm_is_buffer $inst]} {
        set output [ccm_output $inst]
        if {[$output getNet] eq "NULL"} {
          continue
        }
        lappend found $inst
        dict set ::ccm_tap_arrivals [$inst getName] [ccm_arrival [ccm_sta_pin $output] slow]
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

# registers behind each clock gate, through the gate's own buffers
proc ccm_gated_registers {} {
  set found {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {![ccm_is_clock_gate $gate]} {
      continue
    }
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} {
        continue
      }
      foreach inst [ccm_loads $net] {
        if {[ccm_is_buffer $inst]} {
          lappend nets [[ccm_output $inst] getNet]
        } else {
          dict set found [string map {\\ {}} [$inst getName]] [$gate getName]
        }
      }
    }
  }
  return $found
}

proc ccm_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# registers within a few cells of an sram's data pins, both ways
proc ccm_neighbour_registers {sram} {
  set found {}
  set seen {}
  set front {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend front $iterm
    }
  }
  for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [list $net [$iterm isOutputSignal]]]} {
        continue
      }
      dict set seen [list $net [$iterm isOutputSignal]] 1
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] == [$iterm isOutputSignal]} {
          continue
        }
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock] || [ccm_is_clock_gate $inst]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set found $inst 1
          continue
        }
        foreach pin [$inst getITerms] {
          if {[$pin getSigType] eq "SIGNAL" && [$pin isOutputSignal] != [$other isOutputSignal]} {
            lappend next $pin
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

# mean clock arrival at the clock pins of some registers
proc ccm_mean_arrival {insts corner} {
  set times {}
  foreach inst $insts {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set time [ccm_arrival [ccm_sta_pin $clock_pin] $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
