yosys -import

set views $::env(CCM_READBACK_DIR)

# cells and SRAMs as black boxes
foreach lib $::env(CCM_READBACK_LIBS) {
  read_liberty -lib $lib
}

read_verilog $views/ccm.v
hierarchy -check -top ccm

# the block is flat, so ccm is the one module with a body
set bodies {}
foreach module [split [string trim [yosys tee -q -s result.string ls]] "\n"] {
  set module [string trim $module]
  if {$module ne "" && ![string match "*modules:" $module]} {
    lappend bodies $module
  }
}
puts "modules with a body: $bodies"
set failures {}
if {$bodies ne "ccm"} {
  lappend failures "modules with a body: $bodies"
}

# one port bit for each signal pin of the abstract
set stat [yosys tee -q -s result.string stat]
if {![regexp {(\d+) +port bits} $stat -> bits]} {
  lappend failures "no port count in the statistics"
  set bits 0
}
set abstract [open $views/ccm.lef]
set pins [regexp -all -line {^  PIN (?!VDD$|VSS$)\S+$} [read $abstract]]
close $abstract
puts "port bits: $bits, signal pins of the abstract: $pins"
if {$bits != $pins} {
  lappend failures "$bits port bits against $pins signal pins of the abstract"
}

if {[llength $failures]} {
  puts "readback_netlist: FAIL ([join $failures {; }])"
  exit 1
}
puts "readback_netlist: PASS"
