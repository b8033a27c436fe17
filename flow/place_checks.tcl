# the placed design must be legal, fully constrained and fed from its supply pins

# buffers added by the placement repairs join the supply nets before the database is saved
global_connect

check_placement -verbose

tee -quiet -variable setup_report {check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  utl::error FLW 70 "timing constraints leave paths out"
}

# OpenSTA only warns when a constraint names an object that does not exist, so the first
# reading of the constraints in the flow is searched for those warnings
set log [open $::env(LOG_DIR)/1_synth.log]
set unmatched {}
while {[gets $log line] >= 0} {
  if {[regexp {\[WARNING STA-\d+\] .*(port|pin|clock|instance|net|cell) '[^']*' not found} $line]} {
    lappend unmatched $line
  }
}
close $log
if {[llength $unmatched]} {
  puts [join $unmatched \n]
  utl::error FLW 71 "[llength $unmatched] constraints match nothing"
}

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 72 "supply $net does not reach every instance"
  }
}

set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  utl::error FLW 73 "$loose supply pins are on no net"
}
