# Antenna diodes at the SRAMs' edges.
#
# OpenROAD's check_antennas judges a net from the LEF's antenna values and cannot see the metal
# and gates inside a macro. On the GDS, where they are seen, a net into an SRAM input can break
# the kit's ratio of 200 where the flow's own antenna repair passes it, since the SRAM's own wire
# counts too and a driver protects a gate only through the metal that joins them. Every SRAM
# input therefore gets an sg13g2_antennanp diode beside its pin, and every cell input that an
# SRAM output drives gets one beside its cell, so that the diode joins the gate on the lowest
# metals whatever route the net takes.
#
# ccm_sram_diodes adds the diodes that are missing and returns how many it added. A diode
# records the pin it serves in the property ccm_diode_for, and a pin is served when a diode on
# the pin's own net records it; so the procedure can run again after any repair that buffers
# an SRAM net, and then adds diodes only for the new pins. It runs after the repairs' cells are
# legalized, so that the diodes take the free sites that the repairs leave and not the ones
# they need: in a bin that dense logic fills, a repair's cell that finds no free site is
# legalized far from where the repair put it, and the repair's gain is lost. Each new diode
# goes on free sites chosen by ccm_diode_site below; the caller legalizes any diode left at
# its pin with detailed_placement and connects the supplies with global_connect.

proc ccm_sram_diode_targets {} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && [$master getType] ni {BLOCK CORE_ANTENNACELL}} {
            lappend targets $load
          }
        }
      }
    }
  }
  return $targets
}

proc ccm_sram_diode_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Where a diode goes. A diode is put on the free sites nearest its pin, within ccm_diode_reach
# of it (Manhattan, from the pin's centre to the diode's), in a bin (ccm_diode_bin wide, five
# rows high) whose cells fill no more than the placement's density target, PLACE_DENSITY; only
# where no such sites are in reach does it take the nearest free sites in reach, and only where
# none are free in reach is it left at its pin for the detailed placer. So the diodes keep off
# the rows that dense logic needs for the cells its repairs add. Sites under a placement
# blockage, soft ones included, are not used.
set ccm_diode_reach 40.0
set ccm_diode_bin 20.0

# the rows as {y x site-width site-count orient height}, and in ::ccm_diode_occupied(row) a
# string of one character per site, 1 where a cell or a blockage covers it
proc ccm_diode_sites {} {
  set block [ord::get_db_block]
  array unset ::ccm_diode_occupied
  array unset ::ccm_diode_rows_at
  array unset ::ccm_diode_bin_used
  array unset ::ccm_diode_bin_sites
  set rows {}
  foreach row [$block getRows] {
    if {[$row getDirection] ne "HORIZONTAL"} {
      continue
    }
    lassign [$row getOrigin] x y
    lappend rows [list $y $x [[$row getSite] getWidth] [$row getSiteCount] [$row getOrient] \
      [[$row getSite] getHeight]]
  }
  set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
  set index 0
  foreach row $rows {
    lassign $row y x width count
    set ::ccm_diode_occupied($index) [string repeat 0 $count]
    lappend ::ccm_diode_rows_at($y) $index
    incr index
  }
  set ::ccm_diode_row_list $rows
  set height [lindex $rows 0 5]
  set base [lindex $rows 0 0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set first [expr {max(0, int(ceil(double($y0 - $base - $height + 1) / $height)))}]
    set last [expr {int(floor(double($y1 - 1 - $base) / $height))}]
    for {set k $first} {$k <= $last} {incr k} {
      set y [expr {$base + $k * $height}]
      if {![info exists ::ccm_diode_rows_at($y)]} {
        continue
      }
      foreach index $::ccm_diode_rows_at($y) {
        lassign [lindex $rows $index] ry rx width count
        if {$x1 <= $rx || $x0 >= $rx + $width * $count} {
          continue
        }
        set s0 [expr {max(0, ($x0 - $rx) / $width)}]
        set s1 [expr {min($count, ($x1 - $rx + $width - 1) / $width) - 1}]
        set ::ccm_diode_occupied($index) [string replace $::ccm_diode_occupied($index) $s0 $s1 \
          [string repeat 1 [expr {$s1 - $s0 + 1}]]]
      }
    }
  }
  # the bins: used and total sites
  set bin [expr {int($::ccm_diode_bin * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set ::ccm_diode_bin_size $bin
  set ::ccm_diode_row_height $height
  set ::ccm_diode_base $base
  set index 0
  foreach row $rows {
    lassign $row y x width count
    set by [expr {($y - $base) / $height / 5}]
    set occupied $::ccm_diode_occupied($index)
    for {set s 0} {$s < $count} {} {
      set bx [expr {($x + $s * $width) / $bin}]
      set end [expr {min($count, (($bx + 1) * $bin - $x + $width - 1) / $width)}]
      set part [string range $occupied $s [expr {$end - 1}]]
      set used [expr {[string length $part] - [string length [string map {1 {}} $part]]}]
      set key $bx,$by
      if {![info exists ::ccm_diode_bin_sites($key)]} {
        set ::ccm_diode_bin_sites($key) 0
        set ::ccm_diode_bin_used($key) 0
      }
      incr ::ccm_diode_bin_sites($key) [expr {$end - $s}]
      incr ::ccm_diode_bin_used($key) $used
      set s $end
    }
    incr index
  }
}

proc ccm_diode_bin_key {x y} {
  return "[expr {$x / $::ccm_diode_bin_size}],[expr {($y - $::ccm_diode_base) / $::ccm_diode_row_height / 5}]"
}

# the best free place for a diode of sites sites at the pin centre px py: {row site} or {}
proc ccm_diode_site {px py sites} {
  set reach [expr {int($::ccm_diode_reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set step [expr {$reach / 8}]
  set limit $::env(PLACE_DENSITY)
  set free [string repeat 0 $sites]
  set best {}
  set best_cost {}
  set index 0
  foreach row $::ccm_diode_row_list {
    lassign $row y x width count orient height
    set dy [expr {abs($y + $height / 2 - $py)}]
    set left [expr {$reach - $dy}]
    if {$left < 0 || $px + $left < $x || $px - $left > $x + $width * $count} {
      incr index
      continue
    }
    set occupied $::ccm_diode_occupied($index)
    set seen {}
    for {set probe [expr {$px - $left}]} {$probe <= $px + $left} {incr probe $step} {
      set s [expr {max(0, ($probe - $x) / $width)}]
      set s [string first $free $occupied $s]
      if {$s < 0 || $s + $sites > $count || [dict exists $seen $s]} {
        continue
      }
      dict set seen $s 1
      set cx [expr {$x + $s * $width + $sites * $width / 2}]
      set dx [expr {abs($cx - $px)}]
      if {$dx > $left} {
        continue
      }
      set key [ccm_diode_bin_key $cx $y]
      set full [expr {double($::ccm_diode_bin_used($key) + $sites) / $::ccm_diode_bin_sites($key) > $limit}]
      set cost [list $full [expr {$dx + $dy}]]
      if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0]
          || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
        set best [list $index $s]
        set best_cost $cost
      }
    }
    incr index
  }
  return $best
}

proc ccm_diode_take {index s sites} {
  lassign [lindex $::ccm_diode_row_list $index] y x width
  set ::ccm_diode_occupied($index) [string replace $::ccm_diode_occupied($index) $s \
    [expr {$s + $sites - 1}] [string repeat 1 $sites]]
  incr ::ccm_diode_bin_used([ccm_diode_bin_key [expr {$x + $s * $width + $sites * $width / 2}] $y]) $sites
}

proc ccm_sram_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 140 "sram diodes: the library has no sg13g2_antennanp"
  }
  set width [$master getWidth]
  set height [$master getHeight]

  # the pins that diodes on each net serve already
  set served [dict create]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    incr count
    set property [odb::dbStringProperty_find $inst ccm_diode_for]
    set net [[$inst findITerm A] getNet]
    if {$property ne "NULL" && $net ne "NULL"} {
      dict set served [$net getName] [$property getValue] 1
    }
  }

  ccm_diode_sites
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set sites [expr {($width + $site_width - 1) / $site_width}]
  set added 0
  set at_pin 0
  foreach iterm [ccm_sram_diode_targets] {
    set net [$iterm getNet]
    set pin [ccm_sram_diode_pin_name $iterm]
    if {[dict exists $served [$net getName] $pin]} {
      continue
    }
    set inst [$iterm getInst]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $height / 2}]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      # outside the macro, across the edge nearest the pin
      set box [$inst getBBox]
      set gaps [dict create \
        left [expr {[$pin_box xMin] - [$box xMin]}] right [expr {[$box xMax] - [$pin_box xMax]}] \
        bottom [expr {[$pin_box yMin] - [$box yMin]}] top [expr {[$box yMax] - [$pin_box yMax]}]]
      set edge [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
      switch $edge {
        left {set x [expr {[$box xMin] - $width}]}
        right {set x [$box xMax]}
        bottom {set y [expr {[$box yMin] - $height}]}
        top {set y [$box yMax]}
      }
    }
    while {[$block findInst "ccm_diode_$count"] ne "NULL"} {
      incr count
    }
    set diode [odb::dbInst_create $block $master "ccm_diode_$count"]
    incr count
    set place [ccm_diode_site [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $sites]
    if {$place ne ""} {
      lassign $place index s
      lassign [lindex $::ccm_diode_row_list $index] y row_x site_width_row row_sites orient
      set x [expr {$row_x + $s * $site_width_row}]
      $diode setOrient $orient
      ccm_diode_take $index $s $sites
    } else {
      incr at_pin
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    odb::dbStringProperty_create $diode ccm_diode_for $pin
    dict set served [$net getName] $pin 1
    incr added
  }
  if {$at_pin > 0} {
    puts "sram diodes: $at_pin of $added diodes have no free sites within $::ccm_diode_reach um and stand at their pins for the detailed placer"
  }
  return $added
}
