source $::env(SCRIPTS_DIR)/util.tcl

set step [expr {[info exists ::env(CCM_RC_STEP)] ? $::env(CCM_RC_STEP) : "check"}]
set work $::env(CCM_CHECK_DIR)
set paths_file $work/grt_paths.txt
set path_count 100
set unit_limit_pct 5.0
set delay_limit_pct 10.0

proc fail_now {message} {
  puts "rc_correlation: FAIL ($message)"
  exit 1
}

proc load_block {odb sdc} {
  foreach file [list $odb $sdc] {
    if {![file readable $file]} {
      fail_now "cannot read $file"
    }
  }
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  if {[catch {read_db $odb} message] || [catch {read_sdc $sdc} message]} {
    fail_now "cannot load $odb: $message"
  }
  if {[info exists ::env(CCM_RC_LAYERS)]} {
    source $::env(CCM_RC_LAYERS)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  if {[sta::find_scene slow] eq "NULL"} {
    fail_now "no slow corner in the flow's set-up"
  }
  if {[info commands ccm_read_spef] eq "" || [info commands ccm_cap_scale] eq ""} {
    fail_now "the flow's set-up has no corner scales (ccm_read_spef, ccm_cap_scale in setRC.tcl)"
  }
  set_propagated_clock [all_clocks]
}

proc in_ns {time} {
  return [sta::time_sta_ui $time]
}

# Path delay runs from the startpoint (a register's clock pin or an input port) to the
# endpoint, so the launching clock's latency and the input delay are left out of it.
proc path_delay {path} {
  return [in_ns [expr {[$path arrival] - [[$path start_path] arrival]}]]
}

# global-route estimate
# One session holds one database, so the worst paths are written out here, with every pin
# they pass from the startpoint on, and the check step times the same pins on the routed block.
if {$step eq "estimate"} {
  file delete $paths_file
  load_block $::env(CCM_CHECK_GRT_ODB) $::env(CCM_CHECK_GRT_SDC)
  if {![grt::have_routes] || [catch {estimate_parasitics -global_routing} message]} {
    fail_now "no global routes in $::env(CCM_CHECK_GRT_ODB)"
  }
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count [expr {4 * $path_count}] \
    -endpoint_path_count 1 -sort_by_slack]
  set seen {}
  set output [open $paths_file.part w]
  foreach end $ends {
    set endpoint [get_full_name [$end pin]]
    if {[$end check_role] ni {setup "output setup"} || [dict exists $seen $endpoint]} {
      continue
    }
    dict set seen $endpoint 1
    set path [$end path]
    set pins [lreverse [lmap pin [$path pins] {get_full_name $pin}]]
    set pins [lrange $pins [lsearch -exact $pins [get_full_name [[$path start_path] pin]]] end]
    puts $output [list $endpoint [$end end_transition] $pins [path_delay $path] \
      [in_ns [$end data_arrival_time]] [in_ns [$end slack]]]
    if {[dict size $seen] == $path_count} {
      break
    }
  }
  close $output
  file rename -force $paths_file.part $paths_file
  puts "rc_estimate: [dict size $seen] setup paths written to $paths_file"
  exit 0
}

if {![file readable $paths_file]} {
  fail_now "missing $paths_file from the estimate step"
}
if {![file readable $::env(RCX_RULES)]} {
  fail_now "cannot read $::env(RCX_RULES)"
}
load_block $::env(CCM_CHECK_ODB) $::env(CCM_CHECK_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set slow [sta::find_scene slow]
set failures {}

# extraction
file delete $work/routed.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/routed.spef
if {![file exists $work/routed.spef]} {
  fail_now "extraction gave no parasitics"
}

# wire length per routing layer (dbu) and via count per cut layer of one net
set decoder [odb::dbWireDecoder]
proc wire_profile {wire} {
  set profile {}
  set decoder $::decoder
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE {
        set previous {}
      } \
      $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $previous] == 2} {
          lassign $previous x0 y0
          lassign $point x1 y1
          dict incr profile [[$decoder getLayer] getName] [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set previous $point
      } \
      $::odb::dbWireDecoder_VIA {
        dict incr profile [[[[$decoder getVia] getBottomLayer] getUpperLayer] getName]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        dict incr profile [[[[$decoder getTechVia] getBottomLayer] getUpperLayer] getName]
      }
  }
  return $profile
}

# Unit R and C by layer are a least-squares fit of every net's extracted R and C to its wire
# length on each routing layer and its via count on each cut layer, each net weighted by the
# inverse of its length. Clock nets, which may carry a wider rule, are left out.
set micron [$block getDbUnitsPerMicron]
set rows {}
set layer_length {}
set mostly_on {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"
      || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set profile {}
  set length 0.0
  dict for {name value} [wire_profile [$net getWire]] {
    if {[[$tech findLayer $name] getType] eq "ROUTING"} {
      set value [expr {double($value) / $micron}]
      set length [expr {$length + $value}]
      dict set layer_length $name [expr {[dict exists $layer_length $name] ? [dict get $layer_length $name] + $value : $value}]
    }
    dict set profile $name $value
  }
  if {$length <= 0.0} {
    continue
  }
  dict for {name value} $profile {
    if {[[$tech findLayer $name] getType] eq "ROUTING" && $value >= 0.5 * $length && $length >= 10.0} {
      dict incr mostly_on $name
    }
  }
  lappend rows [list $profile $length [$net getTotalResistance] \
    [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]]
}
if {[llength $rows] < 100} {
  fail_now "[llength $rows] routed signal nets in $::env(CCM_CHECK_ODB)"
}
set columns {}
foreach layer [$tech getLayers] {
  foreach row $rows {
    if {[dict exists [lindex $row 0] [$layer getName]]} {
      lappend columns [$layer getName]
      break
    }
  }
}

proc solve {matrix vector} {
  set size [llength $vector]
  for {set row 0} {$row < $size} {incr row} {
    lset matrix $row [concat [lindex $matrix $row] [lindex $vector $row]]
  }
  for {set pivot 0} {$pivot < $size} {incr pivot} {
    set best $pivot
    for {set row $pivot} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $pivot]) > abs([lindex $matrix $best $pivot])} {
        set best $row
      }
    }
    if {abs([lindex $matrix $best $pivot]) < 1e-12} {
      return {}
    }
    set line [lindex $matrix $best]
    lset matrix $best [lindex $matrix $pivot]
    lset matrix $pivot $line
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $pivot} {
        continue
      }
      set factor [expr {[lindex $matrix $row $pivot] / [lindex $line $pivot]}]
      lset matrix $row [lmap value [lindex $matrix $row] lead $line {expr {$value - $factor * $lead}}]
    }
  }
  set result {}
  for {set row 0} {$row < $size} {incr row} {
    lappend result [expr {[lindex $matrix $row end] / [lindex $matrix $row $row]}]
  }
  return $result
}

# normal equations
set size [llength $columns]
set normal [lrepeat $size [lrepeat $size 0.0]]
set resistance_sums [lrepeat $size 0.0]
set capacitance_sums [lrepeat $size 0.0]
foreach row $rows {
  lassign $row profile length resistance capacitance
  set terms {}
  foreach name [dict keys $profile] {
    lappend terms [lsearch -exact $columns $name] [dict get $profile $name]
  }
  foreach {i x} $terms {
    lset resistance_sums $i [expr {[lindex $resistance_sums $i] + $x * $resistance / $length}]
    lset capacitance_sums $i [expr {[lindex $capacitance_sums $i] + $x * $capacitance / $length}]
    foreach {j y} $terms {
      lset normal $i $j [expr {[lindex $normal $i $j] + $x * $y / $length}]
    }
  }
}
set fitted_resistance [solve $normal $resistance_sums]
set fitted_capacitance [solve $normal $capacitance_sums]
if {![llength $fitted_resistance] || ![llength $fitted_capacitance]} {
  fail_now "the fit over $size layers and cuts is singular"
}

# layers judged: the signal routing layers, and Metal1 where it carries more than 1% of the wire
set total_length [tcl::mathop::+ {*}[dict values $layer_length]]
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set judged {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set level [$layer getRoutingLevel]
  set share [expr {[dict exists $layer_length $name] ? [dict get $layer_length $name] / $total_length : 0.0}]
  if {($level >= $bottom && $level <= $top) || ($level == 1 && $share > 0.01)} {
    lappend judged $name
  }
}

# The fitted unit R and C of each measured signal layer, written as the RC table that the flow
# set-up generator reads (make rc-table).
if {[info exists ::env(CCM_RC_TABLE_OUT)]} {
  set table [open $::env(CCM_RC_TABLE_OUT).part w]
  puts $table "# Unit R and C of the signal layers, fitted to the extraction of the routed block"
  puts $table "# [file tail $::env(CCM_CHECK_ODB)] with the flow's extraction rules. Generated by make rc-table"
  puts $table "# (scripts/rc_correlation.tcl) and read by flow/setup/make_platform.py; not edited by hand."
  puts $table "# layer R_ohm_per_um C_fF_per_um nets"
  foreach name $columns resistance $fitted_resistance capacitance $fitted_capacitance {
    set nets [expr {[dict exists $mostly_on $name] ? [dict get $mostly_on $name] : 0}]
    if {[[$tech findLayer $name] getType] eq "ROUTING" && $name in $judged && $nets >= 20 && $resistance > 0 && $capacitance > 0} {
      puts $table [format "%s %.6g %.6g %d" $name $resistance $capacitance $nets]
    }
  }
  close $table
  file rename -force $::env(CCM_RC_TABLE_OUT).part $::env(CCM_RC_TABLE_OUT)
  puts "rc_correlation: RC table written to $::env(CCM_RC_TABLE_OUT)"
}

# unit R and C, used against extracted
puts [format "\n%-9s %-9s %9s %9s %8s %6s %8s  %s" layer quantity used extracted error_% nets share_% result]
foreach name $columns resistance $fitted_resistance capacitance $fitted_capacitance {
  set layer [$tech findLayer $name]
  if {[$layer getType] ne "ROUTING"} {
    puts [format "%-9s %-9s %9s %9.3f %8s %6s %8s  %s" $name R_ohm - $resistance - - - "per cut, not judged"]
    puts [format "%-9s %-9s %9s %9.4f %8s %6s %8s  %s" $name C_fF - $capacitance - - - "per cut, not judged"]
    continue
  }
  set nets [expr {[dict exists $mostly_on $name] ? [dict get $mostly_on $name] : 0}]
  set share [expr {100.0 * [dict get $layer_length $name] / $total_length}]
  set used_resistance [expr {[est::layer_resistance $layer $slow] * 1e-6}]
  # the estimate at slow holds the corner's capacitance scale (setRC.tcl), the extraction none
  set used_capacitance [expr {[est::layer_capacitance $layer $slow] * 1e9 / [ccm_cap_scale slow]}]
  foreach quantity {R_ohm_um C_fF_um} used [list $used_resistance $used_capacitance] \
      extracted [list $resistance $capacitance] {
    set error -
    if {$extracted > 0} {
      set error [format %.1f [expr {100.0 * ($used - $extracted) / $extracted}]]
    }
    if {$name ni $judged} {
      set result "not judged"
    } elseif {$nets < 20} {
      set result "FAIL too few nets"
      lappend failures "$name $quantity not measurable"
    } elseif {$error eq "-" || abs($error) > $unit_limit_pct} {
      set result FAIL
      lappend failures "$name $quantity"
    } else {
      set result pass
    }
    puts [format "%-9s %-9s %9.4f %9.4f %8s %6d %8.2f  %s" $name $quantity $used $extracted $error $nets $share $result]
  }
}
foreach name $judged {
  if {$name ni $columns} {
    puts [format "%-9s %-9s %9s %9s %8s %6d %8.2f  %s" $name - - - - 0 0.0 "FAIL no wire"]
    lappend failures "$name not measurable"
  }
}
puts "[llength $rows] signal nets fitted; a layer is measured on the nets of at least 10 um that\
run at least half on it, and needs 20 of them"

# path delay at the slow corner, global-route estimate against extraction
if {[catch {ccm_read_spef $work/routed.spef slow} message]} {
  fail_now "cannot read the extracted parasitics: $message"
}
proc find_pin {name} {
  if {[string first / $name] < 0} {
    return [get_ports -quiet $name]
  }
  return [get_pins -quiet $name]
}
set input [open $paths_file]
set estimated [split [string trim [read $input]] \n]
close $input
if {[llength $estimated] < $path_count} {
  lappend failures "[llength $estimated] of $path_count paths from the estimate step"
}
puts [format "\n%4s %9s %9s %8s %9s %9s  %s" rank estimate extracted error_% arrival_e arrival_x endpoint]
set rank 0
set errors {}
set missing 0
set beyond 0
foreach line $estimated {
  lassign $line endpoint transition pins estimate arrival slack
  incr rank
  set objects [lmap name $pins {find_pin $name}]
  set found {}
  if {"" ni $objects} {
    set throughs {}
    foreach object [lrange $objects 1 end-1] {
      lappend throughs -through $object
    }
    set to_option [expr {$transition eq "^" ? "-rise_to" : "-fall_to"}]
    set found [find_timing_paths -path_delay max -scenes slow -from [lindex $objects 0] {*}$throughs \
      $to_option [lindex $objects end]]
  }
  if {![llength $found]} {
    puts [format "%4d %9.3f %9s %8s %9.3f %9s  %s (path not found on the routed block)" \
      $rank $estimate - - $arrival - $endpoint]
    incr missing
    continue
  }
  set routed [lindex $found 0]
  set extracted [path_delay [$routed path]]
  set error [expr {100.0 * ($estimate - $extracted) / $extracted}]
  lappend errors $error
  set mark ""
  if {abs($error) > $delay_limit_pct} {
    incr beyond
    set mark " FAIL"
  }
  puts [format "%4d %9.3f %9.3f %8.1f %9.3f %9.3f  %s%s" $rank $estimate $extracted $error $arrival \
    [in_ns [$routed data_arrival_time]] $endpoint $mark]
}
if {[llength $errors]} {
  set mean [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
  set worst [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
  puts [format "paths %d, mean error %+.2f%%, largest %.2f%%, beyond %.0f%% %d" \
    [llength $errors] $mean $worst $delay_limit_pct $beyond]
}
puts "delay in ns from the startpoint (clock pin or input port) to the endpoint, so clock latency and\
input delay are left out; arrival is the data arrival time with them"
if {$missing} {
  lappend failures "$missing paths not found on the routed block"
}
if {$beyond} {
  lappend failures "$beyond paths beyond $delay_limit_pct%"
}

if {[llength $failures]} {
  puts "rc_correlation: FAIL ([join $failures {, }])"
  exit 1
}
puts "rc_correlation: PASS"
exit 0
