# Core and die size

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# sum cells at their scan twin's area, and macros
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.+)$} [$master getName] -> drive flavor]} {
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# take the outline fixed at RTL freeze
set width $::env(CROP_DIE_WIDTH)
set height $::env(CROP_DIE_HEIGHT)
set margin $::env(CROP_CORE_MARGIN)
set core_width [expr {$width - 2.0 * $margin}]
set core_height [expr {$height - 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "floorplan_size: %d cells, %d flops as scan flops, cell area %.1f um2, macro area %.1f um2" \
  [llength [$block getInsts]] $flops $cell_area $macro_area]
puts [format "floorplan_size: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $width $height $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
