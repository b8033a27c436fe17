# legality and supply connection of a placed database; exits non-zero on any miss
set odb $::env(CCM_CHECK_ODB)
if {![file exists $odb]} {
  puts "check_placed: FAIL missing database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set failures 0

proc report {ok name detail} {
  upvar failures failures
  if {$ok} {
    puts "ok   $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# macros: inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
report [expr {[llength $macros] == 8}] "macro count" "[llength $macros] of 8"
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  report [expr {$inside && $on_grid && [$inst isFixed]}] "macro [$inst getName]" \
    "inside core $inside, on grid $on_grid, status [$inst getPlacementStatus]"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    if {!$apart} {
      report 0 "macro overlap" "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}

# standard cells legal on their rows
if {[catch {check_placement -verbose} message]} {
  report 0 "placement legality" $message
} else {
  report 1 "placement legality" "check_placement clean"
}

# every supply pin on a supply net, and both nets in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 5} {
        puts "     [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
report [expr {$loose == 0}] "supply pins" "$loose unconnected"
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    report 0 "supply $net" "missing"
  } elseif {[catch {check_power_grid -net $net} message]} {
    report 0 "supply $net" $message
  } else {
    report 1 "supply $net" "check_power_grid clean"
  }
}

if {$failures} {
  puts "check_placed: FAIL ($failures items)"
  exit 1
}
puts "check_placed: PASS"
exit 0
