# a placed database with u_sb moved onto u_sa and one flop's supply pin cut
read_db $::env(CCM_GOOD_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(^|[./])u_sa([./]|$)} [$inst getName]]} {
    set target [$inst getLocation]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(^|[./])u_sb([./]|$)} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $target 0] + 20000}] [lindex $target 1]
    $inst setPlacementStatus LOCKED
  }
}

foreach inst [$block getInsts] {
  if {[string match *sdfrbpq* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
    break
  }
}

write_db $::env(CCM_BAD_ODB)
