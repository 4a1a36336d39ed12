read_db $::env(CHECK_DB)
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set start_target 52.0
set start_tolerance 4.0
set aspect_target 1.3
set aspect_tolerance 0.01

# the fixed outline, as the flow's settings give it
set fixed {}
set config [open flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(DIE_AREA|CORE_AREA)\s*=\s*(.*)$} $line -> name value]} {
    dict set fixed $name [lmap number $value { format %.3f $number }]
  }
}
close $config
if {[dict size $fixed] != 2} {
  puts "utilization: flow/config.mk gives no fixed DIE_AREA and CORE_AREA"
  exit 1
}

# areas in um2; fill and decap are not cells of the design
set cells 0.0
set cell_count 0
set placed 0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $area}]
  } elseif {[$master getType] eq "CORE" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cells [expr {$cells + $area}]
    incr cell_count
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
if {!$cell_count} {
  puts "utilization: no standard cell in $::env(CHECK_DB)"
  exit 1
}

# a floorplan holds the netlist before any cell is placed, so its figure is the starting utilization
set starting [expr {$placed == 0}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
set utilization [expr {100 * ($cells + $macros) / $core_area}]
set with_taps [expr {100 * ($cells + $macros + $taps) / $core_area}]

set lines {}
lappend lines "database $::env(CHECK_DB)"
lappend lines [format "%-34s %12s" figure value]
lappend lines [format "%-34s %12s" "die (um)" [format "%.2f x %.2f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]]
lappend lines [format "%-34s %12s" "core (um)" [format "%.2f x %.2f" $core_width $core_height]]
lappend lines [format "%-34s %12.3f" "core aspect (width / height)" $aspect]
lappend lines [format "%-34s %12.1f" "core area (um2)" $core_area]
lappend lines [format "%-34s %12d" "standard cells" $cell_count]
lappend lines [format "%-34s %12.1f" "standard cell area (um2)" $cells]
lappend lines [format "%-34s %12.1f" "macro area (um2)" $macros]
lappend lines [format "%-34s %12.1f" "tap area (um2)" $taps]
lappend lines [format "%-34s %12.2f" "utilization, cells and macros (%)" $utilization]
lappend lines [format "%-34s %12.2f" "utilization with taps (%)" $with_taps]
lappend lines ""

set failed 0
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  set drawn [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value / $dbu}] }]
  if {$drawn ne [dict get $fixed $name]} {
    lappend lines "[string tolower [string map {_AREA ""} $name]] $drawn is not the fixed outline [dict get $fixed $name]"
    set failed 1
  }
}
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  lappend lines [format "core aspect %.3f, not %.1f" $aspect $aspect_target]
  set failed 1
}
if {$starting} {
  lappend lines [format "starting utilization %.2f%% in the fixed outline, sized for %.0f%%" $utilization $start_target]
  if {abs($utilization - $start_target) > $start_tolerance} {
    lappend lines [format "starting utilization is %.2f points off the %.0f%% that the outline was sized for" \
      [expr {$utilization - $start_target}] $start_target]
    set failed 1
  }
} else {
  lappend lines [format "utilization of the placed design %.2f%%; the starting figure comes from the floorplan database" $utilization]
}
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$failed} {
  puts "utilization: failed"
  exit 1
}
puts "utilization: passed"
