source $::env(SCRIPTS_DIR)/util.tcl

proc fail_now {message} {
  puts "clock_report: FAIL ($message)"
  exit 1
}

set work $::env(CCM_CHECK_DIR)
set odb $::env(CCM_CHECK_ODB)
set sdc $::env(CCM_CHECK_SDC)
set corners {slow fast}
set failures {}

# inputs
foreach file [list $odb $sdc $::env(RCX_RULES)] {
  if {![file readable $file]} {
    fail_now "cannot read $file"
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[catch {read_db $odb} message] || [catch {read_sdc $sdc} message]} {
  fail_now "cannot load the block: $message"
}
foreach corner $corners {
  if {[sta::find_scene $corner] eq "NULL"} {
    fail_now "no corner $corner in the flow's set-up"
  }
}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# A generated clock would take the latency of the wrong corner with both corners in one
# session, so one is refused here.
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    fail_now "generated clock [get_name $clock]; time each corner in a session of its own"
  }
}

# extraction, read for each corner on its own
file delete $work/routed.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/routed.spef
if {![file exists $work/routed.spef]} {
  fail_now "extraction gave no parasitics"
}
# read at each corner with the capacitance scale that sign-off gives it (setRC.tcl)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[catch {ccm_read_spef $work/routed.spef $corners} message]} {
  fail_now "cannot read the extracted parasitics: $message"
}

# A driver without parasitics counts only when its net has loads, since the tree's dummy
# loads (clkload*) and some delay buffers drive no wire.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail_now "report_parasitic_annotation not read"
}
if {$partial} {
  lappend failures "$partial drivers with parasitics to only some of their loads"
}
set bare 0
set listed 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  incr listed
  if {[string first / $name] < 0} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  }
  if {$net eq "NULL"} {
    continue
  }
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  incr loads [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]
  if {$loads} {
    incr bare
    if {$bare <= 5} {
      puts "no parasitics on the loads of $name"
    }
  }
}
if {$listed != $unannotated} {
  fail_now "report_parasitic_annotation lists $listed of $unannotated drivers"
}
if {$bare} {
  lappend failures "$bare loaded nets without parasitics"
}

# rising clock arrival at a pin by clock and corner, midway between early and late, in ns
proc clock_arrivals {pin} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        dict lappend times [list $clock $corner] [$path arrival]
      }
    }
    $paths finish
  }
  set result {}
  dict for {key values} $times {
    set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    dict set result $key [sta::time_sta_ui $middle]
  }
  return $result
}

# clock sinks: register clock pins, and every clock pin of the SRAMs
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend sinks [list $pin register]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
      lappend sinks [list $pin sram]
    }
  }
}

# arrivals at every sink
sta::worst_slack_cmd max
set groups {}
set unclocked 0
foreach sink $sinks {
  lassign $sink pin kind
  set arrivals [clock_arrivals $pin]
  set clocks [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]]
  set complete [llength $clocks]
  foreach clock $clocks {
    foreach corner $corners {
      if {![dict exists $arrivals [list $clock $corner]]} {
        set complete 0
      }
    }
  }
  if {!$complete} {
    incr unclocked
    puts "no clock reaches [get_full_name $pin]"
    continue
  }
  dict for {key time} $arrivals {
    lassign $key clock corner
    if {$corner in $corners} {
      dict lappend groups [list $clock $corner $kind] $time
    }
  }
}
if {$unclocked} {
  lappend failures "$unclocked clock pins without a clock arrival"
}

proc skew_of {text word clock} {
  set clocks [regexp -all -inline -line {^Clock (\S+)$} $text]
  set skews [regexp -all -inline -line "^\\s*(-?\[\\d.\]+) $word skew\$" $text]
  foreach {match name} $clocks {match value} $skews {
    if {$name eq $clock} {
      return $value
    }
  }
  return ""
}

# insertion delay and skew by clock and corner
puts [format "\n%-6s %-6s %-9s %6s %8s %8s %8s %8s %10s %10s" \
  clock corner sinks count min mean max spread setup_skew hold_skew]
foreach corner $corners {
  tee -quiet -variable setup_text [list report_clock_skew -setup -scenes $corner]
  tee -quiet -variable hold_text [list report_clock_skew -hold -scenes $corner]
  foreach clock {clk hclk} {
    set setup_skew [skew_of $setup_text setup $clock]
    set hold_skew [skew_of $hold_text hold $clock]
    if {$setup_skew eq "" || $hold_skew eq ""} {
      lappend failures "no skew of $clock at $corner"
    }
    if {![dict exists $groups [list $clock $corner register]]} {
      lappend failures "$clock reaches no register at $corner"
    }
    foreach kind {register sram} {
      set key [list $clock $corner $kind]
      if {![dict exists $groups $key]} {
        continue
      }
      set values [dict get $groups $key]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "%-6s %-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f %10s %10s" $clock $corner $kind \
        [llength $values] $low $mean $high [expr {$high - $low}] $setup_skew $hold_skew]
    }
  }
}
puts "times in ns; latency of the rising edge midway between early and late arrival, with derates;\
spread over the sinks of one kind; skew as report_clock_skew gives it, uncertainty and CRPR included"

if {[llength $failures]} {
  puts "clock_report: FAIL ([join $failures {, }])"
  exit 1
}
puts "clock_report: PASS"
exit 0
