read_db $::env(CHECK_DB)
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set start_tolerance 4.0
set aspect_tolerance 0.01

# the layout's settings, a later assignment over an included file's
proc read_settings {path} {
  set settings {}
  set config [open $path]
  foreach line [split [read $config] \n] {
    if {[regexp {^include\s+.*?([\w.]+\.mk)$} $line -> included]} {
      set settings [dict merge $settings [read_settings [file join [file dirname $path] $included]]]
    } elseif {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $config
  return $settings
}
set settings [read_settings $::env(FLOW_CONFIG)]
set fixed {}
foreach name {DIE_AREA CORE_AREA START_UTILIZATION CORE_ASPECT} {
  if {![dict exists $settings $name]} {
    puts "utilization: $::env(FLOW_CONFIG) gives no $name"
    exit 1
  }
}
foreach name {DIE_AREA CORE_AREA} {
  dict set fixed $name [lmap number [dict get $settings $name] { format %.3f $number }]
}
set start_target [dict get $settings START_UTILIZATION]
set aspect_target [dict get $settings CORE_ASPECT]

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
  lappend lines [format "core aspect %.3f, not %s" $aspect $aspect_target]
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
