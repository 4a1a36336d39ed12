# core outline from the synthesized netlist
# Flip-flops are counted at the area of their scan twin, since the swap follows the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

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

set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION_TARGET)}]
set rows [expr {round(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height)}]
set height [expr {$rows * $row_height}]
set sites [expr {round($::env(CORE_ASPECT) * $height / $site_width)}]
set width [expr {$sites * $site_width}]

# bottom margin
# The macros stand flush with the top of the core. Their pins lie on the M4 track grid only if that
# edge is a whole number of M4 pitches from the die origin, which the margin rows below the core set.
set pitch [[[$db getTech] findLayer M4] getPitch]
set margin_rows $::env(CORE_MARGIN_ROWS)
while {(($margin_rows + $rows) * [$site getHeight]) % $pitch != 0} {
  incr margin_rows
}
set bottom [expr {$margin_rows * $row_height}]
set side [expr {$::env(CORE_MARGIN_ROWS) * $row_height}]

set ::env(CORE_AREA) [list $side $bottom [expr {$side + $width}] [expr {$bottom + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $side + $width}] [expr {$bottom + $height + $side}]]

puts [format "outline: cells %.1f um2 after scan swap, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
puts "outline: core $::env(CORE_AREA), die $::env(DIE_AREA)"
