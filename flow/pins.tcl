# pins by edge, each edge's ports found by name and spread over the free part of that edge

lassign [ccm_die] die_x0 die_y0 die_x1 die_y1
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set track_x 0.48
set track_y 0.42
set pin_length 0.8

# ports of an edge in placing order: by pattern, then by bit
proc ccm_edge_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
        regexp {\[(\d+)\]$} $name -> bit
        lappend matched [list $name [expr {[info exists bit] ? $bit : 0}]]
        unset -nocomplain bit
      }
    }
    if {![llength $matched]} {
      utl::error FLW 20 "no port matches $pattern"
    }
    foreach port [lsort -integer -index 1 $matched] {
      lappend ports [lindex $port 0]
    }
  }
  return $ports
}

# spread PORTS over LOW..HIGH along an edge, at most PITCH apart and centred, alternating
# between the two layers where the slots fall closer than two tracks
proc ccm_place_edge {edge ports low high pitch} {
  upvar die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1
  upvar track_x track_x track_y track_y pin_length pin_length
  set count [llength $ports]
  set step [expr {min($pitch, ($high - $low) / double($count))}]
  set start [expr {($low + $high - $step * ($count - 1)) / 2.0}]
  if {$edge in {north south}} {
    set track $track_x
    set layers {Metal2 Metal4}
    set size [list 0.2 $pin_length]
  } else {
    set track $track_y
    set layers {Metal3 Metal5}
    set size [list $pin_length 0.2]
  }
  if {$step < 2 * $track} {
    if {$step < $track} {
      utl::error FLW 21 "$count pins do not fit the $edge edge between $low and $high"
    }
  } else {
    set layers [lrange $layers 0 0]
  }
  set index 0
  foreach port $ports {
    set along [expr {round(($start + $index * $step) / $track) * $track}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north { set location [list $along $die_y1] }
      south { set location [list $along $die_y0] }
      west { set location [list $die_x0 $along] }
      east { set location [list $die_x1 $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "pins: $count on the $edge edge from [format %.1f $low] to [format %.1f $high] um, [format %.2f $step] um apart on $layers"
}

set placed {}
foreach {edge patterns} $::ccm_edges {
  dict set edge_ports $edge [ccm_edge_ports $patterns]
  lappend placed {*}[dict get $edge_ports $edge]
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} {
    utl::error FLW 22 "port [$bterm getName] has no edge"
  }
}

lassign [ccm_macro_box u_cg0] cg_x0 cg_y0 cg_x1 cg_y1
lassign [ccm_macro_box u_zt] zt_x0 zt_y0 zt_x1 zt_y1
lassign [ccm_macro_box u_bsr] bsr_x0 bsr_y0 bsr_x1 bsr_y1
lassign [ccm_macro_box u_sb] sb_x0 sb_y0 sb_x1 sb_y1
lassign [ccm_courtyard] yard_x0 yard_y0 yard_x1 yard_y1

# the pixel path enters and leaves through the middle band, above each tower
ccm_place_edge west [dict get $edge_ports west] [expr {$bsr_y1 + $halo}] [expr {$zt_y0 - $halo}] 6.0
ccm_place_edge east [dict get $edge_ports east] [expr {$sb_y1 + $halo}] [expr {$cg_y0 - $halo}] 6.0

# the ahb slave and control sit in the north-west corner, beside the zone table
ccm_place_edge north [dict get $edge_ports north] [expr {$die_x0 + 20.0}] [expr {$zt_x0 - $halo}] 4.0

# bist and scan enter the courtyard from the south edge
ccm_place_edge south [dict get $edge_ports south] [expr {$yard_x0 + $halo}] [expr {$yard_x1 - $halo}] 4.0
