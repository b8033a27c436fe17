# ECO on the detailed-routed database, before fill cells.
#
# Timing, slew and capacitance are read on parasitics extracted from the routed wires, at the
# slow and fast corners. What fails is repaired by the resizer with the same cell lists and
# the same functional constraints as the earlier stages, the moved and new cells are legalized,
# and only the nets whose pins or cells changed are routed again, globally and then in detail.
# The stage writes 5_2_route.odb from 5_2_detail.odb (the detailed router's result), so that it
# can run again without routing the block again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_detail.odb 5_1_grt.sdc
source $::env(CCM_FLOW_DIR)/plan.tcl

# port delays follow the built tree, as in the clock-tree and global-route steps
set ::clock_tree_built 1
source $::env(CCM_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc ccm_eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc ccm_eco_figures {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
    $label $setup $hold $slew $capacitance]
  return [list $setup $hold $slew $capacitance]
}

# each cell's master and place, and each net's pins, to find the nets to route again
proc ccm_eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return [list $cells $nets]
}

# The detailed router reads a routed net back wrongly when a path that ends on a point with
# its own extension (the truncated pin-access wires on the SRAM pins and the ports) is
# continued by a path that turns: it joins the two into one diagonal segment and stops on
# DRT-1010 (first seen when this stage was tried on run 09's routed database). Such a point
# is written again without the extension and moved along its wire by the difference between
# its extension and the layer's default half-width, which draws the same shapes. Each
# rewritten wire is compared shape by shape with the wire before; a wire that holds anything
# else than paths, points, vias and patches, or whose shapes differ, is routed again instead.
# The database interface gives no patch offsets to a script, so they are read, in the order
# of the wire, from a DEF copy of the routed block.
proc ccm_def_patches {file} {
  set patches {}
  set input [open $file]
  set in_nets 0
  set name ""
  while {[gets $input line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      continue
    }
    foreach {- x1 y1 x2 y2} [regexp -all -inline {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
      dict lappend patches $name [list $x1 $y1 $x2 $y2]
    }
  }
  close $input
  return $patches
}
proc ccm_wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        set layer [[$box getTechVia] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# returns 1 when the wire was written again without extensions, 0 when it has none,
# and -1 when it has one that cannot be written so
proc ccm_wire_unextend {wire patches} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  set extended 0
  set patched 0
  set patch 0
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    switch $op {
      0 {
        if {[llength $path]} {
          lappend paths $path
        }
        set path [list [list PATH [$decoder getLayer] [$decoder getWireType]]]
      }
      4 {
        lappend path [list POINT {*}[$decoder getPoint]]
      }
      5 {
        lappend path [list EXT {*}[$decoder getPoint_ext]]
        set extended 1
      }
      7 {
        lappend path [list VIA [$decoder getTechVia]]
      }
      8 {
        # a patch, with its offsets from the point before it read from the DEF copy
        if {$patch >= [llength $patches]} {
          set patched 1
        } else {
          lappend path [list RECT {*}[lindex $patches $patch]]
        }
        incr patch
      }
      default {
        # junctions, shorts, virtual wires, rules, block vias and pin marks are not written
        # by the detailed router here
        return [expr {$extended ? -1 : 0}]
      }
    }
  }
  if {!$extended} {
    return 0
  }
  if {$patched || $patch != [llength $patches]} {
    return -1
  }
  lappend paths $path
  set before [ccm_wire_shapes $wire]

  # each path's points: an extended point next to another point moves along the wire
  set rewritten {}
  foreach path $paths {
    set half [expr {[[lindex $path 0 1] getWidth] / 2}]
    set points [lsearch -all -regexp [lmap op $path {lindex $op 0}] {^(POINT|EXT)$}]
    set new $path
    foreach index $points {
      set op [lindex $path $index]
      if {[lindex $op 0] ne "EXT"} {
        continue
      }
      lassign $op - x y ext
      # the neighbouring point on the same wire, and nothing drawn from this point after it
      set position [lsearch $points $index]
      set other [expr {$position == 0 ? [lindex $points 1] : [lindex $points [expr {$position - 1}]]}]
      set next [lindex $path [expr {$index + 1}] 0]
      if {$other eq "" || [llength $points] != 2 || $next in {VIA RECT}} {
        return -1
      }
      lassign [lrange [lindex $path $other] 1 2] ox oy
      set dx [expr {($x > $ox) - ($x < $ox)}]
      set dy [expr {($y > $oy) - ($y < $oy)}]
      if {$dx != 0 && $dy != 0 || $dx == 0 && $dy == 0} {
        return -1
      }
      set shift [expr {$ext - $half}]
      set new [lreplace $new $index $index [list POINT [expr {$x + $dx * $shift}] [expr {$y + $dy * $shift}]]]
    }
    lappend rewritten $new
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $rewritten {
    foreach op $path {
      switch [lindex $op 0] {
        PATH { $encoder newPath [lindex $op 1] [lindex $op 2] }
        POINT { $encoder addPoint [lindex $op 1] [lindex $op 2] }
        EXT { $encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3] }
        VIA { $encoder addTechVia [lindex $op 1] }
        RECT { $encoder addRect {*}[lrange $op 1 4] }
      }
    }
  }
  $encoder end
  if {[ccm_wire_shapes $wire] ne $before} {
    return -1
  }
  return 1
}

if {![grt::have_routes]} {
  utl::error FLW 130 "eco: the routed database carries no global routes to route changes incrementally"
}

# The wires that the detailed router would read back wrongly (see ccm_wire_unextend) are written
# again first: extraction orders every wire into branches from junctions, which this pass does
# not rewrite.
set def $::env(RESULTS_DIR)/5_2_eco_wires.def
write_def $def
set patches [ccm_def_patches $def]
file delete $def
set unextended 0
set failed 0
set rewrite_failed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set net_patches [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}]
  set result [ccm_wire_unextend [$net getWire] $net_patches]
  if {$result == 1} {
    incr unextended
  } elseif {$result == -1} {
    incr failed
    lappend rewrite_failed [$net getName]
  }
}
puts "eco: $unextended wires written again without pin-access extensions, $failed routed again instead"

ccm_eco_extract 5_2_eco_before
lassign [ccm_eco_figures before] setup hold slew capacitance

if {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0} {
  puts "eco: nothing to repair"
} else {
  lassign [ccm_eco_snapshot] cells_before nets_before
  set_dont_use $::env(DONT_USE_CELLS)
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  global_route -start_incremental
  repair_design_helper
  # no margin: these are the extracted figures that sign-off's own extraction is compared with
  set ::env(SETUP_SLACK_MARGIN) 0.0
  set ::env(HOLD_SLACK_MARGIN) 0.0
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  lassign [ccm_eco_snapshot] cells_after nets_after

  # a net is routed again when its pins changed or a cell on it moved or changed
  set touched {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
      continue
    }
    foreach pin $pins {
      set cell [lindex $pin 0]
      if {![dict exists $cells_before $cell] || [dict get $cells_before $cell] ne [dict get $cells_after $cell]} {
        dict set touched $name 1
        break
      }
    }
  }
  foreach name $rewrite_failed {
    dict set touched $name 1
  }
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: [dict size $touched] nets touched, $rerouted of them routed again"
  # congestion left by global route stays allowed here, so that the changes still reach the
  # detailed router (the incremental route stops on it otherwise, GRT-0116)
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 131 "eco: nets left unrouted after the ECO route"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  global_connect
  ccm_eco_extract 5_2_eco_after
  ccm_eco_figures after
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
