set views $::env(CCM_READBACK_DIR)
set run $::env(CCM_READBACK_RUN)
set corners $::env(CCM_READBACK_CORNERS)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $views/ccm.lef

set master [[ord::get_db] findMaster ccm]
if {$master eq "NULL"} {
  puts "readback_block: FAIL (no macro ccm in the abstract)"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts "abstract: [$master getType], [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], not BLOCK"
}

# edge and layer of each port group
set sides {
  {west Metal3 {clk rst_n pix_in_*}}
  {east Metal3 {pix_out_*}}
  {north Metal2 {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* irq}}
  {south Metal2 {bist_* test_mode scan_en scan_in* scan_out*}}
}

proc expected_side {name} {
  foreach side $::sides {
    foreach pattern [lindex $side 2] {
      if {[string match $pattern $name]} {
        return [lrange $side 0 1]
      }
    }
  }
  return {}
}

proc box_edges {box width height} {
  set edges {}
  if {[$box xMin] == 0} { lappend edges west }
  if {[$box xMax] == $width} { lappend edges east }
  if {[$box yMin] == 0} { lappend edges south }
  if {[$box yMax] == $height} { lappend edges north }
  return $edges
}

set lef_pins {}
set counts [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend lef_pins $name
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape"
    continue
  }

  # supply pins: straps on TopMetal1 from the south edge to the north edge
  if {$name in {VDD VSS}} {
    set expected [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    if {[$mterm getSigType] ne $expected} {
      fail "$name is [$mterm getSigType], not $expected"
    }
    set straps 0
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "TopMetal1"} {
        fail "$name has a shape on $layer"
      } elseif {[$box yMin] == 0 && [$box yMax] == $height} {
        incr straps
      }
    }
    puts "$name: $straps TopMetal1 straps across the block"
    if {!$straps} {
      fail "$name has no TopMetal1 strap across the block"
    }
    continue
  }

  set side [expected_side $name]
  if {![llength $side]} {
    fail "pin $name belongs to no port group"
    continue
  }
  lassign $side edge layer
  dict incr counts "$edge $layer"
  foreach box $boxes {
    set on [[$box getTechLayer] getName]
    if {$on ne $layer} {
      fail "pin $name on $on, expected $layer"
    }
    if {$edge ni [box_edges $box $width $height]} {
      fail "pin $name off the $edge edge"
    }
  }
}
dict for {side count} $counts {
  puts "signal pins on the [lindex $side 0] edge, [lindex $side 1]: $count"
}

# obstructions: every layer up to TopMetal1 over the whole outline, nothing above
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer in {TopVia2 TopMetal2}} {
    fail "obstruction on $layer"
  }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered $layer
  }
}
puts "obstructed over the outline: [lsort -unique $covered]"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ni $covered} {
    fail "$layer is not obstructed over the whole outline"
  }
}

# timing models, one library for each corner
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/ccm_$corner.lib
}

# The Liberty files list each bus both as a whole and bit by bit. Only the bits are pins.
foreach corner $corners {
  set names {}
  foreach port [get_lib_pins ccm_$corner/ccm/*] {
    lappend names [get_name $port]
  }
  set bits {}
  foreach name $names {
    if {[string first {[} $name] >= 0 || [lsearch -glob $names "$name\\\[*"] < 0} {
      lappend bits $name
    }
  }
  foreach name $lef_pins {
    if {$name ni $bits} {
      fail "pin $name of the abstract missing from ccm_$corner.lib"
    }
  }
  foreach name $bits {
    if {$name ni $lef_pins} {
      fail "pin $name of ccm_$corner.lib missing from the abstract"
    }
  }
  puts "ccm_$corner.lib: [llength $bits] pins"
}

# a chip of one block
set top [open $run/top.v w]
puts $top "module top (clk, hclk, pix_in_valid, pix_out_valid, hwrite, hreadyout); input clk, hclk, pix_in_valid, hwrite; output pix_out_valid, hreadyout;"
puts $top "  ccm u_ccm (.clk(clk), .hclk(hclk), .pix_in_valid(pix_in_valid), .pix_out_valid(pix_out_valid), .hwrite(hwrite), .hreadyout(hreadyout)); endmodule"
close $top
read_verilog $run/top.v
link_design top

set margin 100
set die [list 0 0 [expr {$width / double($dbu) + 2 * $margin}] [expr {$height / double($dbu) + 2 * $margin}]]
initialize_floorplan -die_area $die -core_area $die -site CoreSite
place_inst -name u_ccm -origin [list $margin $margin] -orientation R0 -status FIRM
set box [[[ord::get_db_block] findInst u_ccm] getBBox]
puts "u_ccm placed at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] to [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
if {[$box getDX] != $width || [$box getDY] != $height} {
  fail "placed block is [$box getDX] x [$box getDY], not the size of the abstract"
}

# Clocks are propagated. With ideal clocks and several corners in one session, the tool
# takes the slow model's clock tree path for every corner.
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name hclk -period 15.15 [get_ports hclk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports pix_in_valid]
set_output_delay 0 -clock clk [get_ports pix_out_valid]
set_input_delay 0 -clock hclk [get_ports hwrite]
set_output_delay 0 -clock hclk [get_ports hreadyout]

set delays {}
foreach corner $corners {
  foreach {from to kind} {pix_in_valid {} max pix_in_valid {} min {} pix_out_valid max hwrite {} max {} hreadyout max} {
    set ends [expr {$from ne "" ? [list -from [get_ports $from]] : [list -to [get_ports $to]]}]
    report_checks -corner $corner -path_delay $kind {*}$ends -digits 3
    set path [find_timing_paths -corner $corner -path_delay $kind {*}$ends]
    if {![llength $path]} {
      fail "no $kind path [string trim "$from $to"] at $corner"
      continue
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      fail "no check on [string trim "$from $to"] at $corner (slack $slack)"
      continue
    }
    if {$to eq "pix_out_valid"} {
      dict set delays $corner [expr {8.695 - $slack}]
    }
  }
}

# A model written with another corner's libraries loaded would not be slower at slow.
set order {}
foreach corner {slow typ fast} {
  if {[dict exists $delays $corner]} {
    lappend order $corner
  }
}
puts "clk to pix_out_valid: [join [lmap corner $order { format "%s %.3f ns" $corner [dict get $delays $corner] }] {, }]"
for {set index 1} {$index < [llength $order]} {incr index} {
  set slower [lindex $order [expr {$index - 1}]]
  set faster [lindex $order $index]
  if {[dict get $delays $slower] <= [dict get $delays $faster]} {
    fail "clk to pix_out_valid is not slower at $slower than at $faster"
  }
}

if {[llength $failures]} {
  puts "readback_block: FAIL ([join $failures {; }])"
  exit 1
}
puts "readback_block: PASS"
