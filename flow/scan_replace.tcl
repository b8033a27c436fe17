# scan flops go in before the power grid, since scan_replace crashes on IHP once the grid exists
scan_replace

# every scan enable hangs on scan_en now, so that placement and buffering see its load.
# The scan data pins are stitched by location after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
    incr flops
  }
}
puts "scan: $flops scan flops enabled from scan_en"
