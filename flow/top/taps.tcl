# Top taps

# Spread taps evenly along each row piece
# Every point of a piece lies within the reach of a tap in its own row, however short the piece. ASAP7 has no
# end cap cell and its well rules ask for none, so the pieces get no taps at their ends.
set tap_cell [[ord::get_db] findMaster $tap_master]
set tap_width [$tap_cell getWidth]
set site_step [$site_box getWidth]
set reach [expr {round($tap_reach * $dbu)}]
set tap_count 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_x0 [$row_box xMin]
  set row_x1 [$row_box xMax]
  set length [expr {$row_x1 - $row_x0}]
  if {$length < $tap_width} {
    error [format "floorplan: row %s is %.3f um long, shorter than a tap" [$row getName] [expr {double($length) / $dbu}]]
  }
  set count [expr {max(1, int(ceil(double($length) / (2 * $reach))))}]
  for {set index 0} {$index < $count} {incr index} {
    set centre [expr {$row_x0 + (2 * $index + 1) * $length / (2.0 * $count)}]
    set x [expr {$row_x0 + round(($centre - $tap_width / 2.0 - $row_x0) / $site_step) * $site_step}]
    set x [expr {min(max($x, $row_x0), $row_x1 - $tap_width)}]
    set tap [odb::dbInst_create $block $tap_cell "TAP_TAPCELL_[$row getName]_$index"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$row_box yMin]
    $tap setPlacementStatus FIRM
    incr tap_count
  }
}
puts [format "floorplan: %d taps in %d row pieces, reach %.1f um" $tap_count [llength [$block getRows]] $tap_reach]
