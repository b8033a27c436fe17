# Each BIST read-back bus is selected next to its macro group. The placer sees only wire
# length and would pull the registers towards the BIST port, across the strips, so after
# global placement each bus's registers and the select logic behind them are moved next
# to their group, outside the mouth keep-outs, where detailed placement legalizes them.

source $::env(CCM_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
lassign [ccm_macro_box u_gg] gg_x0 gg_y0 gg_x1 gg_y1
lassign [ccm_macro_box u_wc] wc_x0 wc_y0 wc_x1 wc_y1
lassign [ccm_macro_box u_bsr] bsr_x0 bsr_y0 bsr_x1 bsr_y1
lassign [ccm_macro_box u_sa] sa_x0 sa_y0 sa_x1 sa_y1
lassign [ccm_macro_box u_sb] sb_x0 sb_y0 sb_x1 sb_y1
lassign [ccm_macro_box u_cg0] cg0_x0 cg0_y0 cg0_x1 cg0_y1

# Each target is a centre and the pitch of the grid that the cells spread on. u_bsr's
# read-back registers stand 65 um above the tower on a 10 um grid, clear of the tower-top
# branch buffers: on a 5 um grid at 25 um they and those buffers shared one 60 um square at
# the tower's north-east corner at over 100% cell density (runs/15).
# Channel W's bus is selected halfway along the channel: next to the mouth, its 128 inputs
# from both strips filled the channel's horizontal tracks in front of it (runs/14).
set targets [dict create \
  u_bist_west [list [expr {($gg_x0 + $gg_x1) / 2.0}] [expr {($gg_y1 + $wc_y0) / 2.0}] 5.0] \
  u_bist_bsr [list [expr {$bsr_x1 - 70.0}] [expr {$bsr_y1 + 65.0}] 10.0] \
  u_bist_east [list [expr {$sa_x0 + 80.0}] [expr {($sa_y1 + $sb_y0) / 2.0}] 5.0] \
  u_bist_north [list $cg0_x1 [expr {$cg0_y0 - 25.0}] 5.0]]

proc ccm_fanin_cells {registers} {
  set moved [dict create]
  foreach inst $registers {
    dict set moved $inst 1
  }
  set frontier $registers
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B}} {
          continue
        }
        foreach source [[$iterm getNet] getITerms] {
          set cell [$source getInst]
          if {![$source isOutputSignal] || [$cell isBlock] || [dict exists $moved $cell]} {
            continue
          }
          # only logic that serves this bus alone
          set private 1
          foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $moved [$load getInst]] && [$load getInst] ne $inst} {
                set private 0
              }
            }
          }
          if {$private} {
            dict set moved $cell 1
            lappend next $cell
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $moved]
}

dict for {bus target} $targets {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $bus.* [$inst getName]]} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    utl::error FLW 12 "no register of $bus"
  }
  set cells [ccm_fanin_cells $registers]
  lassign $target x y pitch
  set index 0
  foreach cell $cells {
    lassign [ccm_spread $index [llength $cells] $x $y $pitch] cell_x cell_y
    $cell setLocation [ccm_dbu $cell_x] [ccm_dbu $cell_y]
    incr index
  }
  puts [format "place: %s, %d registers and %d select cells moved to %.1f %.1f" $bus [llength $registers] \
    [expr {[llength $cells] - [llength $registers]}] $x $y]
}
