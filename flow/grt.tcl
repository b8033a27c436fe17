# global route of the placed design, to judge congestion before the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(CCM_FLOW_DIR)/plan.tcl
source $::env(FASTROUTE_TCL)

set log $::env(REPORTS_DIR)/congestion_place.log
set markers $::env(REPORTS_DIR)/congestion_place.rpt

# ten rounds of rip-up show where the design overflows; on this floorplan each round
# takes about two minutes, so the stock fifty would take well over an hour
tee -file $log [list global_route -congestion_report_file $markers -allow_congestion -congestion_iterations 10 -verbose]

proc ccm_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# overflow per layer, from the router's final table
set overflow 0
set table {}
set input [open $log]
while {[gets $input line] >= 0} {
  if {[regexp {^(Metal\d|TopMetal\d|Total)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> layer count]} {
    dict set table $layer $count
  }
}
close $input
if {![dict exists $table Total]} {
  utl::error FLW 60 "no congestion table in $log"
}
set overflow [dict get $table Total]

# the openings: each channel's mouth into the courtyard (a north-south cut line, crossed on
# the horizontal layers) and the courtyard's top towards the middle band (a west-east cut
# line, crossed on the vertical layers)
proc ccm_inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}
lassign [ccm_macro_box u_gg] gg_x0 gg_y0 gg_x1 gg_y1
lassign [ccm_macro_box u_wc] wc_x0 wc_y0 wc_x1 wc_y1
lassign [ccm_macro_box u_sa] sa_x0 sa_y0 sa_x1 sa_y1
lassign [ccm_macro_box u_sb] sb_x0 sb_y0 sb_x1 sb_y1
lassign [ccm_courtyard] yard_x0 yard_y0 yard_x1 yard_y1
set cuts [dict create \
  mouth_w [list x $gg_x1 $gg_y1 $wc_y0] \
  mouth_e [list x $sa_x0 $sa_y1 $sb_y0] \
  courtyard [list y $yard_y1 $yard_x0 $yard_x1]]
set areas [dict merge [ccm_channel_mouths] [dict create courtyard [list $yard_x0 [expr {$yard_y1 - 40.0}] $yard_x1 [expr {$yard_y1 + 40.0}]]]]

dict for {label box} $areas {
  dict set marked $label 0
}
if {[file exists $markers]} {
  set input [open $markers]
  while {[gets $input line] >= 0} {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      dict for {label box} $areas {
        if {[ccm_inside $box $x $y]} {
          dict incr marked $label
        }
      }
    }
  }
  close $input
}

# the kind of a net, by its own name or, for a net that the placer's repairs named, by the
# name of the net behind the buffers that drive it
proc ccm_net_kind {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set name [$net getName]
    if {![regexp {^(net\d+|split\d+|place\d+|rebuffer\d+)} $name]} {
      break
    }
    set driver [ccm_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  set names [list $name]
  set driver [ccm_driver $net]
  if {$driver ne "NULL"} {
    lappend names [[$driver getInst] getName]
  }
  set loads 0
  set scan_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[$iterm getMTerm] getName] in {SCD SCE}} {
        incr scan_loads
      }
    }
  }
  if {$loads && $scan_loads == $loads} {
    return scan
  }
  foreach {kind pattern} {
    scan {scan_* *.scan_*}
    bist {*bist*}
    grid_writes {*gw_*}
    block_sums {*bsr*}
    zone_reads {*zt_* *zone*}
    settings {*shadow_* u_ctrl.*}
    statistics {u_stats.*}
    luma {u_luma.*}
    apply {u_apply.*}
  } {
    foreach candidate $names {
      foreach glob $pattern {
        if {[string match $glob $candidate]} {
          return $kind
        }
      }
    }
  }
  return other
}

# nets whose route guides cross each cut line, by kind
dict for {label cut} $cuts {
  dict set crossing $label 0
  dict set kinds $label {}
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  dict for {label cut} $cuts {
    lassign $cut axis at low high
    foreach guide [$net getGuides] {
      lassign [ccm_box_um [$guide getBox]] x0 y0 x1 y1
      if {$axis eq "x"} {
        set hit [expr {$x0 < $at && $x1 > $at && $y1 > $low && $y0 < $high}]
      } else {
        set hit [expr {$y0 < $at && $y1 > $at && $x1 > $low && $x0 < $high}]
      }
      if {$hit} {
        dict incr crossing $label
        set per_kind [dict get $kinds $label]
        dict incr per_kind [ccm_net_kind $net]
        dict set kinds $label $per_kind
        break
      }
    }
  }
}

# tracks across each cut line on its two routing layers, less those that the grid's own
# wires cover there
set tech [[ord::get_db] getTech]
dict for {label cut} $cuts {
  lassign $cut axis at low high
  if {$axis eq "x"} {
    set layers {Metal3 Metal5}
    set pitch 0.42
  } else {
    set layers {Metal2 Metal4}
    set pitch 0.48
  }
  set free 0
  foreach layer_name $layers {
    set covered 0.0
    foreach net [[ord::get_db_block] getNets] {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire getTechLayer] eq "NULL" || [[$wire getTechLayer] getName] ne $layer_name} {
            continue
          }
          lassign [ccm_box_um $wire] x0 y0 x1 y1
          if {$axis eq "x" && $x0 <= $at && $x1 >= $at} {
            set covered [expr {$covered + max(0.0, min($y1, $high) - max($y0, $low))}]
          } elseif {$axis eq "y" && $y0 <= $at && $y1 >= $at} {
            set covered [expr {$covered + max(0.0, min($x1, $high) - max($x0, $low))}]
          }
        }
      }
    }
    set free [expr {$free + int(($high - $low - $covered) / $pitch)}]
  }
  dict set tracks $label $free

  # what the global router may use of them, after the layer adjustments of the flow set-up
  set usable 0.0
  foreach layer_name $layers {
    set adjustment 0.0
    set input [open $::env(FASTROUTE_TCL)]
    while {[gets $input line] >= 0} {
      regexp "^set_global_routing_layer_adjustment $layer_name (\\S+)" $line -> adjustment
    }
    close $input
    set usable [expr {$usable + int(($high - $low) / $pitch) * (1.0 - $adjustment)}]
  }
  dict set usable_tracks $label [expr {int($usable)}]
}

# matrix tables: both copies sit at the table-read stage, so the copy from each shadow
# entry to its active entry stays short
set tables {shadow *shadow_value* active *active_value*}
dict for {label pattern} $tables {
  dict set table_box $label {}
}
set copies {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  dict for {label pattern} $tables {
    if {[string match $pattern $name] && [$inst findITerm D] ne "NULL"} {
      lassign [ccm_box_um [$inst getBBox]] x0 y0 x1 y1
      set box [dict get $table_box $label]
      if {$box eq {}} {
        set box [list $x0 $y0 $x1 $y1]
      } else {
        lassign $box bx0 by0 bx1 by1
        set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
      }
      dict set table_box $label $box
      if {$label eq "active"} {
        set source [[$inst findITerm D] getNet]
        set driver [expr {$source eq "NULL" ? "NULL" : [ccm_driver $source]}]
        if {$driver ne "NULL" && [string match [dict get $tables shadow] [[$driver getInst] getName]]} {
          lassign [ccm_box_um [[$driver getInst] getBBox]] sx0 sy0 sx1 sy1
          lappend copies [expr {abs($sx0 - $x0) + abs($sy0 - $y0)}]
        }
      }
    }
  }
}

estimate_parasitics -global_routing
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]

set summary [open $::env(REPORTS_DIR)/congestion_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel "overflow_total $overflow"
  dict for {layer count} $table {
    puts $channel "overflow_$layer $count"
  }
  dict for {label count} $marked {
    puts $channel "opening_${label}_overflow_markers $count"
    puts $channel "opening_${label}_nets [dict get $crossing $label]"
    puts $channel "opening_${label}_tracks [dict get $tracks $label]"
    puts $channel "opening_${label}_usable_tracks [dict get $usable_tracks $label]"
    dict for {kind nets} [dict get $kinds $label] {
      puts $channel "opening_${label}_nets_$kind $nets"
    }
  }
  dict for {label box} $table_box {
    puts $channel "table_${label}_box_um $box"
  }
  if {[llength $copies]} {
    puts $channel [format "table_copy_nets %d mean_um %.1f max_um %.1f" [llength $copies] \
      [expr {[tcl::mathop::+ {*}$copies] / [llength $copies]}] [tcl::mathfunc::max {*}$copies]]
  }
  puts $channel [format "setup_slack_ns %.3f" [sta::time_sta_ui $setup]]
  puts $channel [format "hold_slack_ns %.3f" [sta::time_sta_ui $hold]]
}
close $summary
