# Antenna diodes at the SRAMs' edges.
#
# OpenROAD's check_antennas judges a net from the LEF's antenna values and cannot see the metal
# and gates inside a macro. On the GDS, where they are seen, the nets into an SRAM's inputs broke
# the kit's ratio of 200 after the flow's own antenna repair, since an SRAM's own wire takes up
# to 41% of it and a driver protects a gate only through the metal that joins them. Every SRAM
# input therefore gets an sg13g2_antennanp diode beside its pin, and every cell input that an
# SRAM output drives gets one beside its cell, so that the diode joins the gate on the lowest
# metals whatever route the net takes.
#
# ccm_sram_pin_diodes runs once the rows are cut and the grid is built (the floorplan's post-PDN
# step). It puts each SRAM input's diode, fixed, in the nearest row outside the macro's pin edge,
# on the free sites nearest the pin, so that placement works round them. Legalizing the diodes
# after the clock tree instead moved three quarters of them 12 to 133 um from their pins, since
# the rows in front of the pins were full by then.
#
# ccm_sram_diodes adds the diodes that are missing and returns how many it added and how many it
# moved. A diode records the pin it serves in the property ccm_diode_for; a diode whose pin is
# now on another net moves to that net, and a pin is served when a diode on its own net records
# it. So the procedure can run again after any repair that buffers an SRAM net, and then adds
# diodes only for the new pins. Each new diode is put at its pin,
# outside the macro for an SRAM pin, and the caller legalizes it with detailed_placement and
# connects its supplies with global_connect.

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

proc ccm_sram_diode_master {} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 140 "sram diodes: the library has no sg13g2_antennanp"
  }
  return $master
}

proc ccm_sram_diode_create {master pin net} {
  set block [ord::get_db_block]
  if {![info exists ::ccm_diode_next]} {
    set ::ccm_diode_next 0
  }
  while {[$block findInst "ccm_diode_$::ccm_diode_next"] ne "NULL"} {
    incr ::ccm_diode_next
  }
  set diode [odb::dbInst_create $block $master "ccm_diode_$::ccm_diode_next"]
  [$diode findITerm A] connect $net
  odb::dbStringProperty_create $diode ccm_diode_for $pin
  return $diode
}

# true for a pin that a clock reaches, by the constraints loaded
proc ccm_sram_diode_clock_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 141 "sram diodes: the timer finds no pin named $name"
  }
  return [expr {[llength [get_property $pin clocks]] > 0}]
}

# Each SRAM input's diode, fixed (FIRM) in the nearest row outside the pin edge (the macro's bottom edge,
# or its top edge when the macro is mirrored), on the free sites nearest the pin and at most
# reach um from it along the row; the next row out is tried when the first has no such sites,
# up to three rows. Returns the count placed and the count left to the later pass. Clock pins
# are left to the later pass, since the clock tree builder stops on a diode in a macro's clock
# net (a segmentation fault in its latency balancing, with ODB-0047 on the diode, in run 32's
# first attempt).
proc ccm_sram_pin_diodes {{reach 8.0}} {
  set block [ord::get_db_block]
  set master [ccm_sram_diode_master]
  if {![llength [all_clocks]]} {
    utl::error FLW 142 "sram diodes: no clock is defined, so clock pins cannot be told"
  }
  set width [$master getWidth]
  set reach [ccm_dbu $reach]
  # every row with its free sites; the cells placed so far are the macros, taps and end caps
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
      lappend boxes [$inst getBBox]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSpacing]
    set free [lrepeat [$row getSiteCount] 1]
    foreach ibox $boxes {
      if {[$ibox yMax] <= [$box yMin] || [$ibox yMin] >= [$box yMax]
          || [$ibox xMax] <= [$box xMin] || [$ibox xMin] >= [$box xMax]} {
        continue
      }
      set first [expr {max(0, ([$ibox xMin] - [$box xMin]) / $site)}]
      set last [expr {min([$row getSiteCount], ([$ibox xMax] - [$box xMin] + $site - 1) / $site) - 1}]
      for {set i $first} {$i <= $last} {incr i} {
        lset free $i 0
      }
    }
    lappend rows [list $row $free]
  }
  set placed 0
  set left 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]
          || [ccm_sram_diode_clock_pin $iterm]} {
        continue
      }
      set pin_box [$iterm getBBox]
      lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $iterm]
    }
    if {![llength $pins]} {
      continue
    }
    # the pin edge, from the first pin; the nearest rows outside it, nearest first
    set below [expr {[lindex $pins 0 1] < ([$box yMin] + [$box yMax]) / 2}]
    set near {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set rbox [[lindex $rows $index 0] getBBox]
      if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} {
        continue
      }
      if {$below && [$rbox yMax] <= [$box yMin]} {
        lappend near [list [expr {[$box yMin] - [$rbox yMax]}] $index]
      } elseif {!$below && [$rbox yMin] >= [$box yMax]} {
        lappend near [list [expr {[$rbox yMin] - [$box yMax]}] $index]
      }
    }
    set near [lsort -integer -index 0 $near]
    set rings [lsort -unique -integer [lmap entry $near {lindex $entry 0}]]
    set rings [lrange $rings 0 2]
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin px py iterm
      set done 0
      foreach ring $rings {
        set best {}
        foreach entry $near {
          lassign $entry distance index
          if {$distance != $ring} {
            continue
          }
          lassign [lindex $rows $index] row free
          set rbox [$row getBBox]
          set site [$row getSpacing]
          set span [expr {($width + $site - 1) / $site}]
          set centre [expr {round(double($px - [$rbox xMin] - $width / 2) / $site)}]
          set steps [expr {$reach / $site}]
          for {set step 0} {$step <= $steps && ![llength $best]} {incr step} {
            foreach i [list [expr {$centre - $step}] [expr {$centre + $step}]] {
              if {$i < 0 || $i + $span > [llength $free]} {
                continue
              }
              if {[lsearch -exact [lrange $free $i [expr {$i + $span - 1}]] 0] < 0} {
                set best [list $index $i]
                break
              }
            }
          }
          if {[llength $best]} {
            break
          }
        }
        if {[llength $best]} {
          lassign $best index i
          lassign [lindex $rows $index] row free
          for {set k $i} {$k < $i + $span} {incr k} {
            lset free $k 0
          }
          lset rows $index [list $row $free]
          set diode [ccm_sram_diode_create $master [ccm_sram_diode_pin_name $iterm] [$iterm getNet]]
          $diode setOrient [$row getOrient]
          $diode setLocation [expr {[[$row getBBox] xMin] + $i * [$row getSpacing]}] [[$row getBBox] yMin]
          $diode setPlacementStatus FIRM
          incr placed
          set done 1
          break
        }
      }
      if {!$done} {
        incr left
      }
    }
  }
  return [list $placed $left]
}

proc ccm_sram_diodes {} {
  set block [ord::get_db_block]
  set master [ccm_sram_diode_master]
  set width [$master getWidth]
  set height [$master getHeight]

  # The pins that diodes on each net serve already. A diode stands beside its pin, so where a
  # repair or the branch step has put the pin on a new net since, the diode moves to that net: in
  # run 32's first complete attempt, placement's buffers had left 1,129 of the 2,034 diodes fixed
  # at the floorplan on their pins' old nets.
  set served [dict create]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set property [odb::dbStringProperty_find $inst ccm_diode_for]
    if {$property eq "NULL"} {
      continue
    }
    set pin [$property getValue]
    set diode_pin [$inst findITerm A]
    if {[regexp {^(.*)/([^/]+)$} $pin all inst_name pin_name]
        && [set target [$block findInst $inst_name]] ne "NULL"
        && [set target_pin [$target findITerm $pin_name]] ne "NULL"
        && [$target_pin getNet] ne "NULL" && [$target_pin getNet] ne [$diode_pin getNet]} {
      $diode_pin disconnect
      $diode_pin connect [$target_pin getNet]
      incr moved
    }
    set net [$diode_pin getNet]
    if {$net ne "NULL"} {
      dict set served [$net getName] $pin 1
    }
  }

  set added 0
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
    set diode [ccm_sram_diode_create $master $pin $net]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    dict set served [$net getName] $pin 1
    incr added
  }
  return [list $added $moved]
}
