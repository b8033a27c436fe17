source $::env(CCM_FLOW_DIR)/plan.tcl

lassign [ccm_core] core_x0 core_y0 core_x1 core_y1
lassign [ccm_master_size u_cg0] grid_width grid_height
lassign [ccm_master_size u_zt] zone_width zone_height
lassign [ccm_master_size u_gg] strip_width strip_height
set gap $::env(CCM_MACRO_GAP_UM)
set channel_w $::env(CCM_CHANNEL_W_UM)
set channel_e $::env(CCM_CHANNEL_E_UM)

# The SRAM pins sit off any track pitch, so each macro is put on the site grid instead,
# rounded towards the inside of the core. A macro stacked on another starts on a row
# boundary above it, so the gap between them is at least the one asked for.
proc ccm_place {name x y orientation {round inside}} {
  upvar core_x0 core_x0 core_x1 core_x1
  set inst [ccm_macro $name]
  set step 0.48
  if {$round eq "inside"} {
    set round [expr {$x > ($core_x0 + $core_x1) / 2 ? "down" : "up"}]
  }
  set x [expr {$round eq "down" ? floor($x / $step + 1e-6) * $step : ceil($x / $step - 1e-6) * $step}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# The global router's tiles are 7.2 um (15 tracks of 0.48 um) from the die's origin. A strip
# whose pin edge lies just inside a tile leaves that tile almost all macro, with no track to
# reach the pins, so each strip moves up until its pin edge stands 1.2 um past a tile edge,
# into the free tile: the top edge for MX, the bottom edge for R0.
proc ccm_pin_edge_y {y height orientation} {
  set tile 7.2
  set inset 1.2
  if {$orientation eq "MX"} {
    set top [expr {ceil(($y + $height - $inset) / $tile - 1e-6) * $tile + $inset}]
    return [expr {$top - $height}]
  }
  return [expr {ceil(($y - $tile + $inset) / $tile - 1e-6) * $tile + $tile - $inset}]
}

# north row on the north edge, east-aligned, pins south
# (each placed west of its neighbour's placed edge and rounded west, so no gap shrinks)
set north_y [expr {$core_y1 - $grid_height}]
ccm_place u_cg1 [expr {$core_x1 - $grid_width}] $north_y R0 down
ccm_place u_cg0 [expr {[lindex [ccm_macro_box u_cg1] 0] - $gap - $grid_width}] $north_y R0 down
ccm_place u_zt [expr {[lindex [ccm_macro_box u_cg0] 0] - $gap - $zone_width}] [expr {$core_y1 - $zone_height}] R0 down

# west tower: guide rows and window sums face channel W, the block-sum row on top faces
# north to the luma unit
set gg_y [ccm_pin_edge_y $core_y0 $strip_height MX]
set wc_y [ccm_pin_edge_y [expr {$gg_y + $strip_height + $channel_w}] $strip_height R0]
set bsr_y [ccm_pin_edge_y [expr {$wc_y + $strip_height + $gap}] $strip_height MX]
ccm_place u_gg $core_x0 $gg_y MX
ccm_place u_wc $core_x0 $wc_y R0
ccm_place u_bsr $core_x0 $bsr_y MX

# east tower: slope and offset rows face channel E
set east_x [expr {$core_x1 - $strip_width}]
set sa_y [ccm_pin_edge_y $core_y0 $strip_height MX]
set sb_y [ccm_pin_edge_y [expr {$sa_y + $strip_height + $channel_e}] $strip_height R0]
ccm_place u_sa $east_x $sa_y MX
ccm_place u_sb $east_x $sb_y R0

# keep logic out of the channel mouths, so that the channels' nets can reach the courtyard
foreach {label box} [ccm_channel_mouths] {
  create_blockage -region $box -soft
  puts "floorplan: soft blockage at $label: $box"
}

source $::env(CCM_FLOW_DIR)/pins.tcl
