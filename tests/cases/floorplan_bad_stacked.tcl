# u_cg1 put directly below u_cg0, with the row's gap between them, so that the north row
# is stacked instead of running west to east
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

set cg0 [[plan_macro u_cg0] getBBox]
set cg1 [plan_macro u_cg1]
set gap [expr {[[$cg1 getBBox] xMin] - [$cg0 xMax]}]
set height [expr {[[$cg1 getBBox] yMax] - [[$cg1 getBBox] yMin]}]
$cg1 setPlacementStatus PLACED
$cg1 setLocation [$cg0 xMin] [expr {[$cg0 yMin] - $gap - $height}]
$cg1 setPlacementStatus LOCKED
puts "u_cg1 moved to [[$cg1 getBBox] xMin] [[$cg1 getBBox] yMin] dbu, $gap dbu below u_cg0"

write_db $::env(CCM_BAD_ODB)
