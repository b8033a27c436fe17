# The BIST data, mask and control nets reach every SRAM, and no wire crosses a strip, so a
# net's tree must not join the pins inside a channel with pins outside it over a tower.
# Each such net is split: a buffer at each channel's mouth drives the pins in that channel,
# another at the west tower's north-east corner drives u_bsr's pins, which face north, and
# the net's own driver the rest. This runs after global placement,
# where the flow's buffer removal is past, and the repairs that follow buffer long branches.

source $::env(CCM_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
lassign [ccm_macro_box u_gg] gg_x0 gg_y0 gg_x1 gg_y1
lassign [ccm_macro_box u_wc] wc_x0 wc_y0 wc_x1 wc_y1
lassign [ccm_macro_box u_bsr] bsr_x0 bsr_y0 bsr_x1 bsr_y1
lassign [ccm_macro_box u_sa] sa_x0 sa_y0 sa_x1 sa_y1
lassign [ccm_macro_box u_sb] sb_x0 sb_y0 sb_x1 sb_y1
set pockets [dict create \
  channel_w [list [ccm_macro u_gg] [ccm_macro u_wc]] \
  tower_top [list [ccm_macro u_bsr]] \
  channel_e [list [ccm_macro u_sa] [ccm_macro u_sb]]]
set places [dict create \
  channel_w [list [expr {$gg_x1 + 45.0}] [expr {($gg_y1 + $wc_y0) / 2.0}]] \
  tower_top [list [expr {$gg_x1 + 60.0}] [expr {$bsr_y1 - 10.0}]] \
  channel_e [list [expr {$sa_x0 - 45.0}] [expr {($sa_y1 + $sb_y0) / 2.0}]]]

# The timing-driven global placement has already buffered the long nets, with its buffers on
# the straight line between pins, and legalization moves those that land on a strip into
# the nearest free row, often inside the wrong channel. The buffers on the way to an SRAM
# input are therefore removed first, so that each net reaches its pins directly here, and
# the placement repair buffers every branch again after the split.
proc ccm_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ccm_net_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set tree_buffers {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {[$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0} {
      set driver [ccm_net_driver $net]
      if {$driver eq ""} {
        break
      }
      set buffer [$driver getInst]
      set cell [get_lib_cells -quiet */[[$buffer getMaster] getName]]
      if {[$buffer isDoNotTouch] || [llength $cell] == 0 || ![get_property [lindex $cell 0] is_buffer]} {
        break
      }
      if {[dict exists $tree_buffers [$buffer getName]]} {
        break
      }
      dict set tree_buffers [$buffer getName] 1
      set net [[$buffer findITerm A] getNet]
    }
  }
}
# taken out in the database, since the resizer's own removal here stops on the parasitics
# that global placement estimated (EST-0104)
foreach name [dict keys $tree_buffers] {
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[ccm_net_driver_of $buffer] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts "place: [dict size $tree_buffers] placement buffers removed from the SRAM nets"

set split 0
set placed_in {}
set branch_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driven_by_macro 0
  set others 0
  dict for {pocket macros} $pockets {
    dict set found $pocket {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isBlock]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driven_by_macro 1
    }
    set home ""
    dict for {pocket macros} $pockets {
      if {$inst in $macros} {
        set home $pocket
      }
    }
    if {$home eq ""} {
      incr others
    } else {
      dict lappend found $home $iterm
    }
  }
  set used [llength [lsearch -all -not [dict values $found] {}]]
  if {$driven_by_macro || $used + ($others > 0) < 2} {
    continue
  }
  dict for {pocket iterms} $found {
    if {![llength $iterms]} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master "sram_branch_$split"]
    dict lappend placed_in $pocket $buffer
    set branch [odb::dbNet_create $block "sram_branch_net_$split"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setPlacementStatus PLACED
    lappend branch_buffers $buffer
    incr split
  }
}
# The buffers of each place spread on a grid around it. The tower-top buffers (about 140)
# stand on a 10 um grid in the courtyard beside u_bsr's level, clear of the read-back
# registers above the tower: on a 5 um grid at the corner the two groups shared a 60 um
# square at over 100% cell density, where the global router found no track left (runs/15).
set pitches [dict create channel_w 5.0 tower_top 10.0 channel_e 5.0]
dict for {pocket buffers} $placed_in {
  lassign [dict get $places $pocket] x y
  set index 0
  foreach buffer $buffers {
    lassign [ccm_spread $index [llength $buffers] $x $y [dict get $pitches $pocket]] buffer_x buffer_y
    $buffer setLocation [ccm_dbu $buffer_x] [ccm_dbu $buffer_y]
    incr index
  }
}

# The buffers are not marked dont-touch: every repair that buffers a net feeding one of them
# stops on a dont-touch load (RSZ-3006), and none of the repairs has taken one out. Global
# route counts them after its repairs.
global_connect
puts "place: $split SRAM net branches at the towers"
