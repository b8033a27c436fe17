# core outline from the synthesized netlist
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]

  # synthesis buffers are removed later in this step
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # tie cells are copied for each load later in this step
  if {$name in [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
    set cell_area [expr {$cell_area + max(0, $loads - 1) * $area}]
  }

  # each flop grows to its scan twin before placement
  if {[regsub {^sg13g2_df} $name sg13g2_sdf twin]} {
    set scan_master [$db findMaster $twin]
    if {$scan_master eq "NULL"} {
      utl::error FLW 1 "$name has no scan twin $twin"
    }
    set twin_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $micron / $micron}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    incr flops
  }
}
if {$macro_area == 0.0} {
  utl::error FLW 2 "no macros in the netlist"
}

set utilization [expr {$::env(CCM_UTILIZATION) / 100.0}]
set aspect $::env(CCM_ASPECT_RATIO)
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]
set width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set height [expr {ceil($width / $aspect / $row_height) * $row_height}]

# the outline frozen with the RTL stands; the sizes above are only reported beside it
set sized_width $width
set sized_height $height
if {[info exists ::env(CCM_CORE_SIZE_UM)] && $::env(CCM_CORE_SIZE_UM) ne ""} {
  lassign $::env(CCM_CORE_SIZE_UM) width height
}
set utilization [expr {($cell_area + $scan_area + $macro_area) / ($width * $height)}]

# margins of whole sites and rows keep the core on the cells' grid
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 \
  [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach {label value} [list \
  cell_area_um2 $cell_area scan_area_um2 $scan_area flops $flops macro_area_um2 $macro_area \
  utilization $utilization sized_width_um $sized_width sized_height_um $sized_height \
  core_width_um $width core_height_um $height \
  core_area $::env(CORE_AREA) die_area $::env(DIE_AREA)] {
  puts $report "$label $value"
  puts "outline: $label $value"
}
close $report
