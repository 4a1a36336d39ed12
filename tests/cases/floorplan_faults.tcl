# Faults that check_floorplan must report, made on a copy of the placed design in memory: two
# south pins trade places, the table macro turns its pins away from its channel, and a cell moves
# into the halo of the first page buffer. The die grows by one row, and the first 40 flip-flops of
# scan chain 1 move to the end of chain 0.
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

# the first macro of u_page0 by name, u_macro or u_macro0
set page_macros [lsort [lmap inst [$block getInsts] {
  expr {[$inst isBlock] && [string match u_page0.* [$inst getName]] ? [$inst getName] : [continue]}
}]]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set page [[$block findInst [lindex $page_macros 0]] getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$page xMax] + 100}] [expr {[$page yMin] + 1000}]
    break
  }
}

set die [$block getDieArea]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]
$block setDieArea $grown

# chain 0 takes the first 40 flip-flops of chain 1, so that it stands about 5% above the mean
proc scan_load {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal]} {
        continue
      }
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return ""
}
set leader [scan_load [[$block findBTerm {scan_in[1]}] getNet]]
set moved [list $leader]
while {[llength $moved] < 40} {
  lappend moved [scan_load [[[lindex $moved end] findITerm QN] getNet]]
}
set follower [scan_load [[[lindex $moved end] findITerm QN] getNet]]
set head [[$leader findITerm SI] getNet]
[$follower findITerm SI] disconnect
[$follower findITerm SI] connect $head

set scan_out [$block findBTerm {scan_out[0]}]
set driver [[[$scan_out getNet] getFirstOutput] getInst]
set end_pin [expr {[string match BUF* [[$driver getMaster] getName]] ? [$driver findITerm A] : $scan_out}]
set tail [[$end_pin getNet] getFirstOutput]
[$leader findITerm SI] disconnect
[$leader findITerm SI] connect [$tail getNet]
$end_pin disconnect
$end_pin connect [[[lindex $moved end] findITerm QN] getNet]
