# The tree builder would put the SRAM clock pins on a macro tree of their own, with no set
# offset to the registers. They are taken off the clock net here and hung on the register
# tree in the post-tree script, ahead of the registers by CCM_SRAM_CLOCK_LEAD_NS.
set ::ccm_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 80 "[$inst getName] has no connected $name"
    }
    lappend ::ccm_sram_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
if {[llength $::ccm_sram_clock_pins] != 16} {
  utl::error FLW 81 "expected 16 SRAM clock pins, found [llength $::ccm_sram_clock_pins]"
}
foreach entry $::ccm_sram_clock_pins {
  lassign $entry inst name net
  puts "disconnected $inst/$name from $net"
}
