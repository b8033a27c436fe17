# placed netlist for simulation, and the scan chains traced through it
set odb $::env(CCM_SCAN_ODB)
set chain_report $::env(CCM_SCAN_REPORT)
set out_dir $::env(CCM_SCAN_DIR)
set chain_clocks {clk clk clk clk clk clk clk clk hclk}

foreach file [list $odb $chain_report] {
  if {![file exists $file]} {
    puts "scan_netlist: FAIL missing $file"
    exit 1
  }
}
file mkdir $out_dir
file delete -force $out_dir/chains.txt $out_dir/chain_order.txt

read_db $odb
write_verilog $out_dir/ccm_placed.v
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc buffer_output {inst} {
  if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
    return [list [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] [expr {$kind eq "inv"}]]
  }
  return {}
}

# scan inputs and scan_out ports reached from a net through buffers and inverters
proc scan_stops {net parity} {
  set stops {}
  foreach port [$net getBTerms] {
    if {[string match {scan_out\[*} [$port getName]]} {
      lappend stops [list port [$port getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend stops [list flop $inst $parity]
      continue
    }
    set buffer [buffer_output $inst]
    if {[llength $buffer] && [[lindex $buffer 0] getNet] ne "NULL"} {
      lappend stops {*}[scan_stops [[lindex $buffer 0] getNet] [expr {$parity ^ [lindex $buffer 1]}]]
    }
  }
  return $stops
}

# the port that clocks a flop, back through buffers, inverters and clock gates
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [expr {$inverted ? "~" : ""}][[lindex $ports 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set cell [$driver getInst]
    set buffer [buffer_output $cell]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set iterm [$cell findITerm CLK]
    } elseif {[llength $buffer]} {
      set iterm [$cell findITerm A]
      set inverted [expr {$inverted ^ [lindex $buffer 1]}]
    } else {
      return "logic at [$cell getName]"
    }
  }
  return "too deep"
}

# chains from their scan_in ports
set chained {}
set traced {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "chain $chain: no net on scan_in\[$chain\]"
    continue
  }
  set members {}
  set clocks {}
  set parity 0
  set at "scan_in\[$chain\]"
  set stops [scan_stops [$scan_in getNet] 0]
  while {1} {
    if {[llength $stops] != 1} {
      fail "chain $chain: [llength $stops] scan loads after $at"
      break
    }
    lassign [lindex $stops 0] kind target parity
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        fail "chain $chain: ends on port $target"
      }
      break
    }
    if {[dict exists $chained $target]} {
      fail "chain $chain: [$target getName] already in chain [dict get $chained $target]"
      break
    }
    dict set chained $target $chain
    lappend members $target
    set clock [clock_port $target]
    dict incr clocks $clock
    if {$clock ne [lindex $chain_clocks $chain]} {
      fail "chain $chain: [$target getName] clocked from $clock"
    }
    set at [$target getName]
    set q [$target findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      fail "chain $chain: no Q net on $at"
      break
    }
    set stops [scan_stops [$q getNet] $parity]
  }
  dict set traced $chain [list $members $parity [dict keys $clocks]]
  puts "scan_netlist: chain $chain on [dict keys $clocks], [llength $members] flops, inverted $parity"
}

# every scan flop in a chain
set loose {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![[$inst getMaster] isBlock] && ![dict exists $chained $inst]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  fail "[llength $loose] scan flops in no chain, first [lindex $loose 0]"
}

# traced chains against the flow's chain report
set reported {}
set handle [open $chain_report]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {![regexp {^chain ([0-9]+) clock (\S+) flops ([0-9]+) first (\S+) last (\S+)$} $line -> chain clock count first last]} {
    fail "chain report line $line_number unparsed: $line"
    continue
  }
  if {[dict exists $reported $chain]} {
    fail "chain report names chain $chain twice"
  }
  dict set reported $chain [list $clock $count $first $last]
}
close $handle

dict for {chain entry} $traced {
  lassign $entry members parity clocks
  if {![dict exists $reported $chain]} {
    fail "chain $chain: not in the chain report"
    continue
  }
  lassign [dict get $reported $chain] clock count first last
  set names [lmap inst [list [lindex $members 0] [lindex $members end]] {expr {$inst eq "" ? "none" : [$inst getName]}}]
  if {$clock ne [lindex $chain_clocks $chain] || $count != [llength $members] || $names ne [list $first $last]} {
    fail "chain $chain: report says $clock, $count flops, $first to $last, netlist has $clocks, [llength $members] flops, [join $names { to }]"
  }
}
if {[dict size $reported] != [llength $chain_clocks]} {
  fail "chain report holds [dict size $reported] chains, not [llength $chain_clocks]"
}

if {$failures} {
  puts "scan_netlist: FAIL ($failures items)"
  exit 1
}

# chain table for the testbench, and the order of each chain
set table [open $out_dir/chains.txt w]
set order [open $out_dir/chain_order.txt w]
dict for {chain entry} $traced {
  lassign $entry members parity clocks
  puts $table "chain $chain clock $clocks length [llength $members] invert $parity"
  set position 0
  foreach inst $members {
    puts $order "chain $chain position $position flop [$inst getName]"
    incr position
  }
}
close $table
close $order
puts "scan_netlist: netlist and [dict size $traced] chains written to $out_dir"
