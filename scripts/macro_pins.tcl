define_corners ss ff
foreach lib $::env(FLOW_LIBS) {
  read_liberty -corner ss $lib
  read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
read_db $::env(CHECK_DB)
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}
set block [ord::get_db_block]

# a clock tree shows as a buffer or inverter on the clock port's net
set tree 0
foreach pin [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|INV|CKINV|HB)} [[[$pin getInst] getMaster] getName]]} {
    set tree 1
  }
}
set ::clock_tree_built $tree
read_sdc $::env(CHECK_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
source flow/rc.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef -corner ss $::env(SPEF)
  read_spef -corner ff $::env(SPEF)
  set parasitics "read from $::env(SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics [expr {$routed ? "estimated from placement, since no SPEF was given for this routed database" : "estimated from placement"}]
}

# worst slack through a pin, or "" where no path passes it
proc pin_slack {pin delay scene} {
  set path [lindex [find_timing_paths -through $pin -path_delay $delay -scenes $scene -sort_by_slack] 0]
  if {$path eq ""} {
    return ""
  }
  get_property $path slack
}

proc pin_class {name} {
  switch -glob $name {
    addr_in* { return address }
    we_in { return "write enable" }
    ce_in { return "chip enable" }
    wd_in* { return "write data" }
    rd_out* { return "read data" }
    default { return "" }
  }
}

# every signal pin of every macro, setup at the slow corner and hold at the fast one
set macros [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
if {![llength $macros]} {
  puts "macro_pins: no macro in $::env(CHECK_DB)"
  exit 1
}
# the clock gate on a macro's clk pin, through buffers, whose enable counts as the macro's own pin
proc macro_gate {name} {
  set net [[[[ord::get_db_block] findInst $name] findITerm clk] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set classes {address "write enable" "chip enable" "write data" "read data" "clock enable"}
set details [open $::env(REPORT_PINS) w]
puts $details [format "%-16s %-12s %-14s %10s %10s" macro pin class "setup ss" "hold ff"]
set summary {}
set unmeasured {}
set failed 0
foreach name $macros {
  set pins [get_pins -of_objects [get_cells $name]]
  set gate [macro_gate $name]
  if {$gate ne ""} {
    lappend pins [get_pins $gate/ENA]
  }
  foreach pin $pins {
    set pin_name [get_property $pin lib_pin_name]
    set class [expr {[get_full_name $pin] eq "$gate/ENA" ? "clock enable" : [pin_class $pin_name]}]
    if {$class eq ""} {
      continue
    }
    set setup [pin_slack $pin max ss]
    set hold [pin_slack $pin min ff]
    puts $details [format "%-16s %-12s %-14s %10s %10s" $name $pin_name $class \
      [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
    if {$setup eq "" || $hold eq ""} {
      # a gate that clocks several macros has its enable listed once
      set entry [expr {$class eq "clock enable" ? [get_full_name $pin] : "$name/$pin_name"}]
      if {[lsearch -exact $unmeasured $entry] < 0} {
        lappend unmeasured $entry
      }
      continue
    }
    set key [list $name $class]
    if {![dict exists $summary $key]} {
      dict set summary $key [list 0 $setup $pin_name $hold $pin_name]
    }
    lassign [dict get $summary $key] count worst_setup setup_pin worst_hold hold_pin
    if {$setup < $worst_setup} {
      set worst_setup $setup
      set setup_pin $pin_name
    }
    if {$hold < $worst_hold} {
      set worst_hold $hold
      set hold_pin $pin_name
    }
    dict set summary $key [list [incr count] $worst_setup $setup_pin $worst_hold $hold_pin]
  }
}
close $details

# hold buffers
# The flow's hold repair names its cells hold followed by a number, so they are found by name and
# kept only where the master is a buffer or delay cell.
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    incr hold_buffers
  }
}

set lines {}
lappend lines "database $::env(CHECK_DB)"
lappend lines "setup at the slow corner, hold at the fast corner, [expr {$tree ? "propagated clocks" : "ideal clocks, no clock tree"}], parasitics $parasitics"
lappend lines ""
lappend lines [format "%-16s %-14s %4s %10s %-12s %10s %-12s" macro class pins "setup ss" "worst pin" "hold ff" "worst pin"]
foreach name $macros {
  foreach class $classes {
    if {![dict exists $summary [list $name $class]]} {
      continue
    }
    lassign [dict get $summary [list $name $class]] count setup setup_pin hold hold_pin
    set status ""
    if {$setup < 0 || $hold < 0} {
      set status "  VIOLATED"
      set failed 1
    }
    lappend lines [format "%-16s %-14s %4d %10.1f %-12s %10.1f %-12s%s" $name $class $count $setup $setup_pin $hold $hold_pin $status]
  }
}
lappend lines ""
lappend lines "hold buffers: $hold_buffers instances named hold<number>"
foreach pin $unmeasured {
  lappend lines "macro_pins: no path through $pin"
}
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {[llength $unmeasured]} {
  puts "macro_pins: failed, [llength $unmeasured] pins could not be measured"
  exit 1
}
if {$failed} {
  puts "macro_pins: failed"
  exit 1
}
puts "macro_pins: passed"
