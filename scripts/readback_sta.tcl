set views $::env(CCM_READBACK_DIR)
set corner $::env(CCM_READBACK_CORNER)
set mode $::env(CCM_READBACK_MODE)
set step "readback_sta $corner $mode"
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Runs a command with its messages caught, and fails on any warning or error in them.
proc quiet {what args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    fail "$what: $message"
  }
  set warnings [regexp -all -line {^(Warning|Error)} $text]
  if {$warnings} {
    fail "warnings from $what: $warnings"
  }
}

foreach lib $::env(CCM_READBACK_LIBS) {
  read_liberty $lib
}
quiet "netlist" read_verilog $views/ccm.v
quiet "link" link_design ccm

quiet "ccm_$corner.spef" read_spef $views/ccm_$corner.spef

# A driver without parasitics is only accepted on a net that nothing loads, such as an
# unused input or a clock tree's dummy load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "no annotation report"
  set unannotated 0
  set partial 0
}
# A pin without a net draws a warning from get_nets, so the look-ups run with messages caught.
set loaded {}
sta::redirect_string_begin
foreach line [split $text "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $outputs]} {
    lappend loaded $name
  }
}
sta::redirect_string_end
puts "unannotated drivers: $unannotated, of which with loads [llength $loaded]; partially annotated: $partial"
if {[llength $loaded]} {
  fail "drivers with loads but no parasitics: [llength $loaded], first [lrange $loaded 0 4]"
}
if {$partial} {
  fail "partially annotated drivers: $partial"
}

# constraints after the netlist, as the chip reads them
quiet "ccm_$mode.sdc" read_sdc $views/ccm_$mode.sdc
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
puts "clocks: $clocks"
if {$clocks ne {clk hclk}} {
  fail "clocks $clocks, expected clk and hclk"
}
check_setup -verbose
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

if {[llength $failures]} {
  puts "$step: FAIL ([join $failures {; }])"
  exit 1
}
puts "$step: PASS"
