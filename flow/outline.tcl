# utilization of the fixed outline
# Flip-flops are counted at the area of their scan twin, since the swap follows the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQNx([0-9])} [$master getName] {SDFHx\1} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $::env(CORE_AREA) x0 y0 x1 y1
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
puts [format "outline: cells %.1f um2 after scan swap, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
puts "outline: core $::env(CORE_AREA), die $::env(DIE_AREA)"
