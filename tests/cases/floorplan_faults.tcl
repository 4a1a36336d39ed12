# Faults that check_floorplan must report, made on a copy of the placed design in memory: two
# south pins trade places, the table macro turns its pins away from its channel, and a cell moves
# into the halo of the first page buffer. Last, the die grows by one row.
set block [ord::get_db_block]

set dbu [$block getDbUnitsPerMicron]
set first [[$block findBTerm {s_axis_tdata[0]}] getBBox]
set second [[$block findBTerm {s_axis_tdata[1]}] getBBox]
place_pin -pin_name {s_axis_tdata[0]} -layer M5 -force_to_die_boundary \
  -location [list [expr {[$second xCenter] / double($dbu)}] [expr {[$second yCenter] / double($dbu)}]]
place_pin -pin_name {s_axis_tdata[1]} -layer M5 -force_to_die_boundary \
  -location [list [expr {[$first xCenter] / double($dbu)}] [expr {[$first yCenter] / double($dbu)}]]

foreach inst [$block getInsts] {
  if {[string match u_table.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocationOrient MY
  }
}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set page [[$block findInst u_page0.u_macro] getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$page xMax] + 100}] [expr {[$page yMin] + 1000}]
    break
  }
}

set die [$block getDieArea]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]
$block setDieArea $grown
