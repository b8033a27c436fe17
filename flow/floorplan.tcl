source $::env(CCM_FLOW_DIR)/plan.tcl

lassign [ccm_core] core_x0 core_y0 core_x1 core_y1
lassign [ccm_master_size u_cg0] grid_width grid_height
lassign [ccm_master_size u_zt] zone_width zone_height
lassign [ccm_master_size u_gg] strip_width strip_height
set gap $::env(CCM_MACRO_GAP_UM)
set channel_w $::env(CCM_CHANNEL_W_UM)
set channel_e $::env(CCM_CHANNEL_E_UM)
set row_height 3.78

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

proc ccm_row_above {y} {
  upvar core_y0 core_y0 row_height row_height
  return [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
}

# north row on the north edge, east-aligned, pins south
# (each placed west of its neighbour's placed edge and rounded west, so no gap shrinks)
set north_y [expr {$core_y1 - $grid_height}]
ccm_place u_cg1 [expr {$core_x1 - $grid_width}] $north_y R0 down
ccm_place u_cg0 [expr {[lindex [ccm_macro_box u_cg1] 0] - $gap - $grid_width}] $north_y R0 down
ccm_place u_zt [expr {[lindex [ccm_macro_box u_cg0] 0] - $gap - $zone_width}] [expr {$core_y1 - $zone_height}] R0 down

# west tower: guide rows and window sums face channel W, the block-sum row on top faces
# north to the luma unit
set wc_y [ccm_row_above [expr {$core_y0 + $strip_height + $channel_w}]]
set bsr_y [ccm_row_above [expr {$wc_y + $strip_height + $gap}]]
ccm_place u_gg $core_x0 $core_y0 MX
ccm_place u_wc $core_x0 $wc_y R0
ccm_place u_bsr $core_x0 $bsr_y MX

# east tower: slope and offset rows face channel E
set east_x [expr {$core_x1 - $strip_width}]
set sb_y [ccm_row_above [expr {$core_y0 + $strip_height + $channel_e}]]
ccm_place u_sa $east_x $core_y0 MX
ccm_place u_sb $east_x $sb_y R0

# keep logic out of the channel mouths, so that the channels' nets can reach the courtyard
foreach {label box} [ccm_channel_mouths] {
  create_blockage -region $box -soft
  puts "floorplan: soft blockage at $label: $box"
}

source $::env(CCM_FLOW_DIR)/pins.tcl
