# floorplan data and queries shared by the floorplan, pin, grid and routing scripts

set ::ccm_macros {
  u_cg0 RM_IHPSG13_1P_512x64_c2_bm_bist
  u_cg1 RM_IHPSG13_1P_512x64_c2_bm_bist
  u_gg RM_IHPSG13_1P_64x64_c2_bm_bist
  u_wc RM_IHPSG13_1P_64x64_c2_bm_bist
  u_sa RM_IHPSG13_1P_64x64_c2_bm_bist
  u_sb RM_IHPSG13_1P_64x64_c2_bm_bist
  u_bsr RM_IHPSG13_1P_64x64_c2_bm_bist
  u_zt RM_IHPSG13_1P_512x16_c2_bm_bist
}

# ports by edge, in the order they are placed along it
set ::ccm_edges {
  west {clk rst_n pix_in_valid pix_in_sof pix_in_eol pix_in_rgb*}
  east {pix_out_valid pix_out_sof pix_out_eol pix_out_rgb*}
  north {hclk hresetn hsel haddr* htrans* hwrite hsize* hready hwdata* hreadyout hresp hrdata* irq}
  south {bist_en bist_sel* bist_addr* bist_men bist_wen bist_ren bist_din* bist_bm* bist_dout* test_mode scan_en scan_in* scan_out*}
}

proc ccm_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ccm_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ccm_box_um {box} {
  return [list [ccm_um [$box xMin]] [ccm_um [$box yMin]] [ccm_um [$box xMax]] [ccm_um [$box yMax]]]
}

proc ccm_core {} {
  return [ccm_box_um [[ord::get_db_block] getCoreArea]]
}

proc ccm_die {} {
  return [ccm_box_um [[ord::get_db_block] getDieArea]]
}

# the one instance of MASTER whose hierarchical name has a step called NAME,
# since the wrappers put the macro a level or two below the plan's name
proc ccm_macro {name} {
  set master [dict get $::ccm_macros $name]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp "(^|\[./\\\\\])${name}(\[./\\\\\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "expected one $master under $name, found [llength $found]: [lmap inst $found {$inst getName}]"
  }
  return [lindex $found 0]
}

proc ccm_macro_box {name} {
  return [ccm_box_um [[ccm_macro $name] getBBox]]
}

proc ccm_master_size {name} {
  set master [[ord::get_db] findMaster [dict get $::ccm_macros $name]]
  return [list [ccm_um [$master getWidth]] [ccm_um [$master getHeight]]]
}

# the mouths of the two channels, where each opens into the courtyard, as deep as the
# soft blockages that keep logic out of them
proc ccm_channel_mouths {} {
  lassign [ccm_macro_box u_gg] gg_x0 gg_y0 gg_x1 gg_y1
  lassign [ccm_macro_box u_wc] wc_x0 wc_y0 wc_x1 wc_y1
  lassign [ccm_macro_box u_sa] sa_x0 sa_y0 sa_x1 sa_y1
  lassign [ccm_macro_box u_sb] sb_x0 sb_y0 sb_x1 sb_y1
  set depth 40.0
  return [list \
    mouth_w [list $gg_x1 $gg_y1 [expr {$gg_x1 + $depth}] $wc_y0] \
    mouth_e [list [expr {$sa_x0 - $depth}] $sa_y1 $sa_x0 $sb_y0]]
}

# the courtyard between the towers, from the south edge to the top of the lower tower
proc ccm_courtyard {} {
  lassign [ccm_core] core_x0 core_y0 core_x1 core_y1
  lassign [ccm_macro_box u_gg] gg_x0 gg_y0 gg_x1 gg_y1
  lassign [ccm_macro_box u_sa] sa_x0 sa_y0 sa_x1 sa_y1
  lassign [ccm_macro_box u_sb] sb_x0 sb_y0 sb_x1 sb_y1
  lassign [ccm_macro_box u_bsr] bsr_x0 bsr_y0 bsr_x1 bsr_y1
  return [list $gg_x1 $core_y0 $sa_x0 [expr {min($sb_y1, $bsr_y1)}]]
}

# a stage's setup or hold margin from the stage margins, which are also the flow's repair
# margins at that stage
proc ccm_stage_margin {stage check} {
  set input [open $::env(CCM_FLOW_DIR)/stage_margins.toml]
  set section ""
  set value ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*\[(\w+)\]} $line -> section]} {
      continue
    }
    if {$section eq $stage && [regexp "^\\s*${check}_ns\\s*=\\s*\"?(\[^\"\\s\]+)\"?" $line -> value]} {
      break
    }
  }
  close $input
  if {![string is double -strict $value]} {
    utl::error FLW 90 "stage margin $stage $check is '$value', not a number of ns"
  }
  return $value
}

# position INDEX of COUNT cells spread on a square grid of PITCH um centred on X Y, so that
# cells moved to one place do not land on one spot
proc ccm_spread {index count x y pitch} {
  set side [expr {int(ceil(sqrt($count)))}]
  set column [expr {$index % $side}]
  set row [expr {$index / $side}]
  set offset [expr {($side - 1) / 2.0}]
  return [list [expr {$x + ($column - $offset) * $pitch}] [expr {$y + ($row - $offset) * $pitch}]]
}
