# macro blocks along the north edge of the core
# Each memory is a block of two columns that stand back to back, the west one with its pins west
# and the east one mirrored with its pins east, with the memory's macros in bit order down the west
# column and then down the east one. West to east the blocks are separated in turn by a channel
# for logic and pins and by a narrow opening that only the pins of the two blocks face. The
# outermost columns face narrow openings at the core's west and east edges.
# The top tier is flipped upside down, which brings the clock, address and enable pins of both
# tiers together at the tier boundary, where the memory's gate and clock buffers stand. A flipped
# macro's pins lie half an M4 pitch off the track grid, so the top tier stands half a pitch below
# the core's north edge. The lower tier stands three half pitches (0.072 um) below it, the M4
# spacing of wide metal between the two tiers' obstructions, which keeps its pins on the grid too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# memories and their macros, u_NAME.u_macroK, in bit order
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {^(.+)[./]u_macro([0-9]+)$} [$inst getName] -> memory bit]} {
      error "parity macros: [$inst getName] is no macro of a memory"
    }
    dict lappend memories $memory [list $bit $inst]
  }
}
if {[lsort [dict keys $memories]] ne [lsort $::env(MACRO_ORDER)]} {
  error "parity macros: memories [lsort [dict keys $memories]], not $::env(MACRO_ORDER)"
}

set master [[lindex [dict get $memories [lindex $::env(MACRO_ORDER) 0]] 0 1] getMaster]
set column_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set half_pitch [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / 2.0 / $dbu}]

# widths: the edge and pin openings are set, and the channels share what is left
proc snap {value} {
  expr {round($value / $::site_width) * $::site_width}
}
set count [llength $::env(MACRO_ORDER)]
set edge [snap $::env(MACRO_EDGE_OPENING)]
set pin_opening [snap $::env(MACRO_PIN_OPENING)]
set channels [expr {$count / 2}]
set openings [expr {($count - 1) - $channels}]
set spare [expr {$core_right - $core_left - 2 * $count * $column_width - 2 * $edge - $openings * $pin_opening}]
set channel [expr {floor($spare / $channels / $site_width) * $site_width}]
if {$channel < $::env(MACRO_CHANNEL_MIN)} {
  error [format "parity macros: channels of %.2f um, under the %s um needed" $channel $::env(MACRO_CHANNEL_MIN)]
}

set x [expr {$core_left + $edge}]
set gaps {}
foreach memory $::env(MACRO_ORDER) index [lsearch -all $::env(MACRO_ORDER) *] {
  set macros [lsort -integer -index 0 [dict get $memories $memory]]
  set tiers [expr {([llength $macros] + 1) / 2}]
  if {$index == $count - 1} {
    set x [expr {$core_right - $edge - 2 * $column_width}]
  }
  foreach entry $macros position [lsearch -all $macros *] {
    lassign $entry bit inst
    set column [expr {$position / $tiers}]
    set tier [expr {$position % $tiers}]
    set left [expr {$x + $column * $column_width}]
    set bottom [expr {$core_top - ($tier + 1) * $macro_height - (1 + 3 * $tier) * $half_pitch}]
    set orient [lindex {{R0 MY} {MX R180}} [expr {$tier == 0}] $column]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orient -exact
    puts [format "macro %-9s %-22s %s at (%.3f, %.3f)" $memory [$inst getName] $orient $left $bottom]
  }
  set x [expr {$x + 2 * $column_width}]
  if {$index < $count - 1} {
    set width [expr {$index % 2 ? $pin_opening : $channel}]
    lappend gaps [list [expr {$index % 2 ? "pin opening" : "channel"}] $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
  }
}
foreach gap $gaps {
  lassign $gap kind left right
  puts [format "%s %.3f to %.3f um, %.2f um wide" $kind $left $right [expr {$right - $left}]]
}

# north pins stand in the openings, never over a macro
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$bterm getSigType] in {POWER GROUND} || [$box yMax] != [[$block getDieArea] yMax]} {
    continue
  }
  foreach inst [$block getInsts] {
    set outline [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMax] > [$outline xMin] && [$box xMin] < [$outline xMax]} {
      error "parity macros: pin [$bterm getName] stands over [$inst getName]"
    }
  }
}
