source $::env(CCM_FLOW_DIR)/clock_queries.tcl

# port delays follow the built tree
set ::clock_tree_built 1
source $::env(CCM_SDC_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]

# Each buffer added here drives a net named <buffer>_net. A net named after an instance breaks
# the reading of the extraction: read_spef takes the net's node NET:N for a pin of that instance
# and drops it (STA-1652, 571 nodes on 12 clock nets in run 28).

# Clock nets over the kit's fanout limit of 8
# Where a tree covers a small area, the tree builder places no buffer at its upper H-tree
# levels, and the root drives every buffer of the lowest level: the hclk register tree's root
# drove 16 in runs 17 and 18. Each such net's loads are split into groups of at most 8 along
# the net's longer extent, and each group gets a buffer of the driver's kind at its centre,
# with the net's rule (a buffer of the driver's kind; sg13g2_buf_8 behind an inverter or a clock
# gate). Every load gains the same one stage, so the tree stays balanced.
proc ccm_split_clock_nets {ports} {
  set block [ord::get_db_block]
  set nets [lmap port $ports {[$block findBTerm $port] getNet}]
  set split 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads [ccm_loads $net]
    foreach inst $loads {
      if {[ccm_is_buffer $inst] || [ccm_is_clock_gate $inst]} {
        set output [ccm_output $inst]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    set driver [ccm_net_driver $net]
    if {[llength $loads] <= 8 || $driver eq "NULL" || [$driver getInst] eq "NULL"} {
      continue
    }
    # a buffer of the driver's kind, or the largest clock buffer behind an inverter or a gate
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      set master [[ord::get_db] findMaster sg13g2_buf_8]
    }
    set points {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend points [list $iterm {*}[ccm_iterm_center $iterm]]
      }
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set groups [expr {([llength $points] + 7) / 8}]
    if {$groups > 8} {
      utl::error FLW 83 "clock net [$net getName] has [llength $points] loads, more than one stage can split"
    }
    set size [expr {([llength $points] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name ccm_clock_split_[$net getId]_$group
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $branch setNonDefaultRule [$net getNonDefaultRule]
      }
      set x 0.0
      set y 0.0
      foreach member $members {
        lassign $member iterm member_x member_y
        $iterm disconnect
        $iterm connect $branch
        set x [expr {$x + $member_x / [llength $members]}]
        set y [expr {$y + $member_y / [llength $members]}]
      }
      $buffer setLocation [ccm_dbu $x] [ccm_dbu $y]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
    }
    puts "clock net [$net getName]: [llength $points] loads split into $groups groups"
    incr split
  }
  return $split
}
puts "clock nets over the fanout limit: [ccm_split_clock_nets {clk hclk}] split"
estimate_parasitics -placement

set ::ccm_taps [ccm_free_tree_buffers clk]

# macro outlines, in um
set ::ccm_macro_boxes {}
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::ccm_macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {double($value) / $units}}]
  }
}

# Extra wire from (x1, y1) to (x2, y2) round a macro that every shortest route between them
# must cross: a strip that spans both points' x range and lies between their y values, or the
# reverse, is passed at its nearer end. The placement estimate does not see this detour.
proc ccm_detour {x1 y1 x2 y2} {
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set bottom [expr {min($y1, $y2)}]
  set top [expr {max($y1, $y2)}]
  set extra 0.0
  foreach box $::ccm_macro_boxes {
    lassign $box xmin ymin xmax ymax
    if {$xmin <= $left && $xmax >= $right && $ymin > $bottom && $ymax < $top} {
      set extra [expr {max($extra, 2.0 * min($left - $xmin, $xmax - $right))}]
    } elseif {$ymin <= $bottom && $ymax >= $top && $xmin > $left && $xmax < $right} {
      set extra [expr {max($extra, 2.0 * min($bottom - $ymin, $ymax - $top))}]
    }
  }
  return $extra
}

# Free tree nets for a clock pin at (x, y), best first for the wanted arrival, given the
# delay from the tap's driver to the pin. Every 400 um of distance counts like 0.1 ns of
# error, and every um of detour round a macro like 1 ps: in run 20 the routed wire from
# delaybuf_12_clk round the west tower's strips to u_gg's SRAM clock buffer took 1.3 ns, and
# u_gg's capture gate, fed the same way, clocked its registers 1.5 ns after the mean. A net
# takes a new load only while it has room under the fanout limit of 8.
# Nets in ::ccm_tap_exclude are never offered, so that a tree buffer is not hung below itself.
set ::ccm_tap_room 8
set ::ccm_tap_exclude {}
proc ccm_ranked_taps {x y wanted delay current} {
  set ranked {}
  foreach tap $::ccm_taps {
    set output [ccm_output $tap]
    set net [$output getNet]
    set arrival [dict get $::ccm_tap_arrivals [$tap getName]]
    if {$arrival eq "" || $net in $::ccm_tap_exclude
        || ($net ne $current && [llength [$net getITerms]] > $::ccm_tap_room)} {
      continue
    }
    lassign [ccm_iterm_center $output] tap_x tap_y
    set detour [ccm_detour $tap_x $tap_y $x $y]
    lappend ranked [list [expr {abs($arrival + $delay - $wanted) + 0.00025 * (abs($tap_x - $x) + abs($tap_y - $y))
      + 0.001 * $detour}] $net]
  }
  return [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
}

proc ccm_best_tap {x y wanted delay current} {
  return [lindex [ccm_ranked_taps $x $y $wanted $delay $current] 0]
}

proc ccm_move {iterm net} {
  if {[$iterm getNet] eq $net} {
    return 0
  }
  $iterm disconnect
  $iterm connect $net
  return 1
}

# the nets that a tree buffer or gate feeds, through buffers and gates
proc ccm_downstream_nets {inst} {
  set found {}
  set nets [list [[ccm_output $inst] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || $net in $found} {
      continue
    }
    lappend found $net
    foreach load [ccm_loads $net] {
      if {[ccm_is_buffer $load] || [ccm_is_clock_gate $load]} {
        lappend nets [[ccm_output $load] getNet]
      }
    }
  }
  return $found
}

# tree wires round a macro
# The tree builder places its buffers by the sinks' positions and its blockages, not by the
# routes round a strip, so a buffer can stand on one side of a strip and its loads on the
# other. In run 22, clkbuf_6_3_0_clk_regs and clkbuf_6_2_0_clk_regs stood north of the west
# tower's u_wc and u_bsr and fed eight leaf buffers and the register u_stats.u_gg.read_done in
# channel W, south of them: the routed nets had 0.56 and 0.39 pF of wire, the leaves'
# registers were clocked 1.1 ns late at fast at global route (hold -0.61 ns on the BIST
# read-back from u_wc), and read_done's clock pin had a slew of 680 ps at typical at sign-off.
# The placement estimate does not see such a wire. Each load of a free tree net (a buffer, a
# gate or a register) whose wire from the driver must go round a macro is hung on the free tree
# net, on its own side, that gives the arrival that the estimate gives it now, so the tree
# stays balanced as it was built. Dummy loads, which drive nothing, stay.
# A register whose new net's driver stands farther than ::ccm_register_reach (Manhattan
# distance and detour) is not hung on that net. In run 27, u_stats.u_wc.read_done,
# u_stats.u_gg.read_done and u_bist_west.rdata[62] in channel W went onto
# clknet_6_12_0_clk_regs, whose driver stood 560 to 670 um east, and their clock pins had slews
# of 180 to 182 ps at typical at sign-off against 150 ps allowed; in run 26, u_gg.read_done at
# 422 um from its driver had 123 ps. Such registers, grouped where they lie within
# ::ccm_register_group of each other (at most 8), get a buffer of the tree's kind at the group's
# centre, and that buffer is hung on the free tree net that gives the group its arrival with
# the buffer's delay added.
set ::ccm_register_reach 400.0
set ::ccm_register_group 200.0
proc ccm_untangle_tree {} {
  # every arrival is read before the first move
  set buffer [ccm_leaf_buffer]
  set far {}
  set found {}
  foreach tap $::ccm_taps {
    set output [ccm_output $tap]
    set net [$output getNet]
    lassign [ccm_iterm_center $output] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {([ccm_is_buffer $load] || [ccm_is_clock_gate $load]) && [[ccm_output $load] getNet] eq "NULL"} {
        continue
      }
      lassign [ccm_iterm_center $iterm] x y
      set detour [ccm_detour $driver_x $driver_y $x $y]
      if {$detour == 0.0} {
        continue
      }
      set here [ccm_arrival [ccm_sta_pin $iterm] slow]
      set there [ccm_arrival [ccm_sta_pin $output] slow]
      if {$here eq "" || $there eq ""} {
        utl::error FLW 84 "clock tree: no arrival at [$load getName] or at its driver [$tap getName]"
      }
      lappend found [list $iterm $net $x $y $here [expr {$here - $there}] $detour]
    }
  }
  set moved 0
  foreach entry $found {
    lassign $entry iterm net x y here delay detour
    set load [$iterm getInst]
    set ::ccm_tap_exclude {}
    if {[ccm_is_buffer $load] || [ccm_is_clock_gate $load]} {
      set ::ccm_tap_exclude [ccm_downstream_nets $load]
    }
    set best [ccm_best_tap $x $y $here $delay $net]
    set ::ccm_tap_exclude {}
    set name "[$load getName]/[[$iterm getMTerm] getName]"
    if {$best eq "" || $best eq $net} {
      puts [format "clock tree: %s is %.0f um round a macro from its driver, no better net" $name $detour]
      continue
    }
    lassign [ccm_iterm_center [ccm_net_driver $best]] new_x new_y
    set reach [expr {abs($new_x - $x) + abs($new_y - $y) + [ccm_detour $new_x $new_y $x $y]}]
    if {![ccm_is_buffer $load] && ![ccm_is_clock_gate $load] && $reach > $::ccm_register_reach} {
      puts [format "clock tree: %s is %.0f um round a macro from its driver, and the best net, %s, %.0f um away" \
        $name $detour [$best getName] $reach]
      lappend far [list $iterm $x $y $here $delay]
      continue
    }
    puts [format "clock tree: %s moved from %s (%.0f um round a macro) to %s (%.0f um)" \
      $name [$net getName] $detour [$best getName] [ccm_detour $new_x $new_y $x $y]]
    incr moved [ccm_move $iterm $best]
  }
  if {[llength $far]} {
    incr moved [ccm_buffer_far_registers $far {*}$buffer]
  }
  return $moved
}

# a leaf buffer of the free tree, and its delay at slow
proc ccm_leaf_buffer {} {
  foreach tap $::ccm_taps {
    if {[string match clkbuf_leaf_* [$tap getName]]} {
      set input [ccm_arrival [ccm_sta_pin [$tap findITerm A]] slow]
      set output [ccm_arrival [ccm_sta_pin [ccm_output $tap]] slow]
      if {$input eq "" || $output eq ""} {
        utl::error FLW 86 "clock tree: no arrival at the leaf buffer [$tap getName]"
      }
      return [list [$tap getMaster] [expr {$output - $input}]]
    }
  }
  utl::error FLW 85 "clock tree: no leaf buffer to take a buffer's kind and delay from"
}

# Registers too far from every fitting tree net (see ccm_untangle_tree): each group gets a
# buffer at its centre, of the kind that drives the tree's leaves, hung on the free tree net that
# best gives the group's mean arrival once the buffer's own delay (read on a leaf buffer of
# the tree at slow) is added.
proc ccm_buffer_far_registers {far master buffer_delay} {
  set block [ord::get_db_block]
  set groups {}
  foreach entry $far {
    lassign $entry iterm x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set group [lindex $groups $i]
      lassign [lindex $group 0] first first_x first_y
      if {[llength $group] < 8 && abs($first_x - $x) + abs($first_y - $y) <= $::ccm_register_group} {
        lset groups $i [concat $group [list $entry]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $entry]
    }
  }
  set moved 0
  foreach group $groups {
    set count [llength $group]
    set x 0.0
    set y 0.0
    set wanted 0.0
    set delay 0.0
    foreach entry $group {
      lassign $entry iterm member_x member_y here member_delay
      set x [expr {$x + $member_x / $count}]
      set y [expr {$y + $member_y / $count}]
      set wanted [expr {$wanted + $here / $count}]
      set delay [expr {$delay + $member_delay / $count}]
    }
    set best [ccm_best_tap $x $y $wanted [expr {$delay + $buffer_delay}] ""]
    if {$best eq ""} {
      utl::error FLW 87 "clock tree: no free tree net for a buffer at ([format %.0f $x], [format %.0f $y])"
    }
    set name ccm_clock_reach_[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ccm_clock_reach_*]]
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $branch
      incr moved
    }
    $buffer setLocation [ccm_dbu $x] [ccm_dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $branch
    [$buffer findITerm A] connect $best
    puts [format "clock tree: %d registers behind %s (%s, %.3f ns) at (%.0f, %.0f) on %s" \
      $count $name [$master getName] $buffer_delay $x $y [$best getName]]
  }
  return $moved
}
puts "clock tree: [ccm_untangle_tree] loads moved off wires round a macro"
estimate_parasitics -placement
# the gated branches below read arrivals, which the moves have made stale
sta::worst_slack_cmd max

# gated branches
# The tree builder balances each gate's registers against the free ones only roughly. A
# gate whose registers are off the free mean by more than 0.08 ns at slow is moved to the
# free tree net that shifts its clock pin by that much. A gate whose tree wire must go round
# a macro is moved too, since the estimate misses that wire's delay.
set gated [ccm_gated_registers]
set free_nets [list [[$block findBTerm clk] getNet]]
foreach tap $::ccm_taps {
  lappend free_nets [[ccm_output $tap] getNet]
}
set free {}
set by_gate {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [ccm_is_clock_gate $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $gated $name]} {
    set gate [dict get $gated $name]
    if {[[[$block findInst $gate] findITerm CLK] getNet] in $free_nets} {
      dict lappend by_gate $gate $inst
    }
  } elseif {[ccm_arrival [ccm_sta_pin [$inst findITerm CLK]] slow] ne ""} {
    lappend free $inst
  }
}
for {set pass 1} {$pass <= 2} {incr pass} {
  sta::worst_slack_cmd max
  set free_mean [ccm_mean_arrival $free slow]
  set moved 0
  dict for {name registers} $by_gate {
    set gate [$block findInst $name]
    set offset [expr {[ccm_mean_arrival $registers slow] - $free_mean}]
    set clock_pin [$gate findITerm CLK]
    lassign [ccm_iterm_center $clock_pin] x y
    set driver [ccm_net_driver [$clock_pin getNet]]
    set detour 0.0
    if {$driver ne "NULL"} {
      lassign [ccm_iterm_center $driver] driver_x driver_y
      set detour [ccm_detour $driver_x $driver_y $x $y]
    }
    if {abs($offset) < 0.08 && $detour == 0.0} {
      continue
    }
    set here [ccm_arrival [ccm_sta_pin $clock_pin] slow]
    set delay [expr {$here - [ccm_arrival [ccm_sta_pin $driver] slow]}]
    set net [ccm_best_tap $x $y [expr {$here - $offset}] $delay [$clock_pin getNet]]
    incr moved [ccm_move $clock_pin $net]
  }
  estimate_parasitics -placement
  puts [format "clock gates, pass %d: free mean %.3f ns, %d moved" $pass $free_mean $moved]
  if {!$moved} {
    break
  }
}

# far registers behind clock gates
# The reach limit above covers the free tree only. Behind a gate the tree builder can also
# leave a register far from its buffer: in run 29 clkbuf_4_4__f_u_luma.u_bsr.capture_clk stood
# 612 um east of u_luma.u_bsr.rdata[1], whose clock pin had 400.54 ps of slew at typical at
# sign-off (trial 29b). Registers beyond ::ccm_register_reach from their driver on a gated net
# are grouped as above and each group gets an sg13g2_buf_8 at its centre on that same net, so
# that they stay behind their gate, one buffer later than their neighbours.
proc ccm_buffer_far_gated_registers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set nets {}
  foreach gate [$block getInsts] {
    if {[ccm_is_clock_gate $gate]} {
      lappend nets {*}[ccm_downstream_nets $gate]
    }
  }
  set moved 0
  foreach net [lsort -unique $nets] {
    set driver [ccm_net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [ccm_iterm_center $driver] driver_x driver_y
    set groups {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || [ccm_is_buffer $load] || [ccm_is_clock_gate $load] || [[$load getMaster] isBlock]} {
        continue
      }
      lassign [ccm_iterm_center $iterm] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y) + [ccm_detour $driver_x $driver_y $x $y]}]
      if {$distance <= $::ccm_register_reach} {
        continue
      }
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i 0] first first_x first_y
        if {[llength [lindex $groups $i]] < 8 && abs($first_x - $x) + abs($first_y - $y) <= $::ccm_register_group} {
          lset groups $i [concat [lindex $groups $i] [list [list $iterm $x $y $distance]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [list $iterm $x $y $distance]]
      }
    }
    foreach group $groups {
      set count [llength $group]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / $count}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / $count}]
      set name ccm_clock_reach_[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ccm_clock_reach_*]]
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $branch setNonDefaultRule [$net getNonDefaultRule]
      }
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $branch
        puts [format "clock tree: %s/%s is %.0f um from its driver on %s" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] [lindex $entry 3] [$net getName]]
        incr moved
      }
      $buffer setLocation [ccm_dbu $x] [ccm_dbu $y]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      puts [format "clock tree: %d registers behind %s at (%.0f, %.0f) on %s" $count $name $x $y [$net getName]]
    }
  }
  return $moved
}
puts "clock tree: [ccm_buffer_far_gated_registers] registers behind gates buffered beyond the reach limit"
estimate_parasitics -placement

# sram clock taps
# Each SRAM gets a buffer beside its clock pins, fed from the free tree net that puts the
# pins CCM_SRAM_CLOCK_LEAD_NS ahead of the registers that drive and capture the SRAM.
set lead [expr {double($::env(CCM_SRAM_CLOCK_LEAD_NS))}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set srams [lsort -unique [lmap entry $::ccm_sram_clock_pins {lindex $entry 0}]]
set index 0
foreach name $srams {
  set sram [$block findInst $name]
  dict set sram_registers $name [ccm_neighbour_registers $sram]

  # the clock pins are on the SRAM's bottom edge, so the buffer goes just below them
  lassign [ccm_iterm_center [$sram findITerm A_CLK]] x y
  set buffer [odb::dbInst_create $block $buffer_master ccm_sram_clk_$index]
  set net [odb::dbNet_create $block ccm_sram_clk_${index}_net]
  $net setSigType CLOCK
  $buffer setLocation [ccm_dbu $x] [ccm_dbu [expr {$y - 6.0}]]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  foreach entry $::ccm_sram_clock_pins {
    lassign $entry inst pin_name
    if {$inst eq $name} {
      [$sram findITerm $pin_name] connect $net
    }
  }
  dict set sram_buffers $name $buffer
  incr index
}
sta::worst_slack_cmd max
dict for {name registers} $sram_registers {
  set reference [ccm_mean_arrival $registers slow]
  dict set targets $name [expr {$reference - $lead}]
  puts [format "%s: %d registers at %.3f ns, target %.3f ns" $name [llength $registers] $reference [dict get $targets $name]]
}
proc ccm_sram_errors {sram_buffers targets} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set errors {}
  dict for {name buffer} $sram_buffers {
    set tap_arrival [ccm_arrival [ccm_sta_pin [ccm_net_driver [[$buffer findITerm A] getNet]]] slow]
    set sram_arrival [ccm_arrival [ccm_sta_pin [[[ord::get_db_block] findInst $name] findITerm A_CLK]] slow]
    dict set errors $name [list [expr {$sram_arrival - [dict get $targets $name]}] [expr {$sram_arrival - $tap_arrival}]]
  }
  return $errors
}

# A first tap with the guessed delay gives each buffer's real delay. The six taps ranked
# best with it are then tried in turn, since a tap's own wire changes the delay, and each
# buffer keeps the one that lands nearest its target.
dict for {name buffer} $sram_buffers {
  lassign [ccm_iterm_center [[$block findInst $name] findITerm A_CLK]] x y
  [$buffer findITerm A] connect [ccm_best_tap $x $y [dict get $targets $name] 0.25 NULL]
}
set errors [ccm_sram_errors $sram_buffers $targets]

# two buffers may try the same net, so the trials leave room for both
set ::ccm_tap_room 6
dict for {name buffer} $sram_buffers {
  lassign [ccm_iterm_center [[$block findInst $name] findITerm A_CLK]] x y
  set delay [lindex [dict get $errors $name] 1]
  set input [$buffer findITerm A]
  dict set candidates $name [lrange [ccm_ranked_taps $x $y [dict get $targets $name] $delay [$input getNet]] 0 5]
  dict lappend tried $name [list [expr {abs([lindex [dict get $errors $name] 0])}] [$input getNet]]
}
for {set trial 0} {$trial < 6} {incr trial} {
  dict for {name buffer} $sram_buffers {
    set net [lindex [dict get $candidates $name] $trial]
    if {$net ne ""} {
      ccm_move [$buffer findITerm A] $net
    }
  }
  dict for {name result} [ccm_sram_errors $sram_buffers $targets] {
    dict lappend tried $name [list [expr {abs([lindex $result 0])}] [[[dict get $sram_buffers $name] findITerm A] getNet]]
  }
}

# Buffers that share a tap load it more than in their trials, so each tap serves one SRAM.
set used {}
dict for {name buffer} $sram_buffers {
  foreach result [lsort -real -index 0 [dict get $tried $name]] {
    lassign $result error net
    if {$net ni $used} {
      break
    }
  }
  lappend used $net
  ccm_move [$buffer findITerm A] $net
  puts [format "%s: tap %s, %.3f ns from target in its trial" $name [$net getName] $error]
}
dict for {name result} [ccm_sram_errors $sram_buffers $targets] {
  puts [format "%s: %.3f ns from target" $name [lindex $result 0]]
}
dict for {name buffer} $sram_buffers {
  set net [[$buffer findITerm A] getNet]
  if {[llength [$net getITerms]] > 9} {
    utl::error FLW 82 "SRAM clock tap [$net getName] drives more than 8 pins"
  }
}

detailed_placement
estimate_parasitics -placement

# setup and hold repair against the tree, to the clock-tree stage's margins
set ::env(SETUP_SLACK_MARGIN) [ccm_stage_margin cts setup]
set ::env(HOLD_SLACK_MARGIN) [ccm_stage_margin cts hold]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

source $::env(CCM_FLOW_DIR)/cts_report.tcl
