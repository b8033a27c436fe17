# u_bsr moved down onto u_wc, so that the two strips of the west tower abut
read_db $::env(CCM_GOOD_ODB)
set block [ord::get_db_block]

proc plan_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $name"
  }
  return [lindex $found 0]
}

set wc [plan_macro u_wc]
set bsr [plan_macro u_bsr]
lassign [$bsr getLocation] x y
$bsr setPlacementStatus PLACED
$bsr setLocation $x [[$wc getBBox] yMax]
$bsr setPlacementStatus LOCKED
puts "u_bsr bottom moved from $y to [[$bsr getBBox] yMin] dbu, u_wc top at [[$wc getBBox] yMax]"

write_db $::env(CCM_BAD_ODB)
