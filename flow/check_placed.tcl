# placed design
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set faults 0

# the committed constraints, read afresh, so that a name that matches nothing is reported
read_sdc $::env(FLOW_SDC)

# unconstrained endpoints
with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints }
if {[regexp {There (is|are) ([0-9]+) unconstrained endpoints?} $setup -> verb count]} {
  puts $setup
  puts "check: $count unconstrained endpoints"
  incr faults
}

# macros: placed and fixed, inside the core, on the manufacturing grid, apart
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    puts "check: macro $name is not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro $name lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "check: macro $name is off the manufacturing grid"
    incr faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "check: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr faults
    }
  }
}

# standard cells legally placed
if {[catch {check_placement -verbose} violations] || ($violations ne "" && $violations > 0)} {
  puts "check: placement violations: $violations"
  incr faults
}

# supplies: every supply pin on its net, and each net a connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    puts "check: supply net $net fails the grid check: $result"
    incr faults
  }
}

if {$faults} {
  error "check: $faults faults in the placed design"
}
puts "check: placed design passes"
