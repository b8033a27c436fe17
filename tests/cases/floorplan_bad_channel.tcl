# channel E widened by raising u_sb 30 um, and the soft blockages at both channel mouths
# removed
read_db $::env(CCM_GOOD_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(^|[./])u_sb([./]|$)} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 30 * [$block getDbUnitsPerMicron]}]
    $inst setPlacementStatus LOCKED
  }
}

foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

write_db $::env(CCM_BAD_ODB)
