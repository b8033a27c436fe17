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
# an SRAM net, and then adds diodes only for the new pins. Each new diode is put at its pin,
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
    while {[$block findInst "ccm_diode_$count"] ne "NULL"} {
      incr count
    }
    set diode [odb::dbInst_create $block $master "ccm_diode_$count"]
    incr count
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    odb::dbStringProperty_create $diode ccm_diode_for $pin
    dict set served [$net getName] $pin 1
    incr added
  }
  return $added
}
