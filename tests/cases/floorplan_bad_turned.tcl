# u_gg turned so that its pins face the south edge, and pix_in_valid moved from the
# west edge to the east edge
read_db $::env(CCM_GOOD_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(^|[./])u_gg([./]|$)} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
}

set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set port [$block findBTerm pix_in_valid]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
place_pin -pin_name pix_in_valid -layer Metal3 -location [list [expr {[$die xMax] / double($micron)}] $y] \
  -pin_size {0.8 0.2} -force_to_die_boundary

write_db $::env(CCM_BAD_ODB)
