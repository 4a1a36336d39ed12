# memory clocks off the tree
# The tree builder would give the macros a tree of their own. The clock input of each memory's gate
# is taken off clk while the tree is built and joined to it afterwards at an earlier point
# (cts_repair.tcl). The gate reaches its macros through a buffer for each macro, and each gate is
# taken off once, aimed at the macro whose clock pin lies farthest from it, which is clocked last.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set gate ""
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $driver
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$gate eq ""} {
    error "memory clocks: [$inst getName] has no clock gate behind its clk pin"
  }
  set gate_box [$gate getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set distance [expr {abs([$pin_box xCenter] - [$gate_box xCenter]) + abs([$pin_box yCenter] - [$gate_box yCenter])}]
  if {![dict exists $gates $gate] || $distance > [lindex [dict get $gates $gate] 1]} {
    dict set gates $gate [list $inst $distance]
  }
}
set ::sram_clock_pins {}
dict for {gate entry} $gates {
  set pin [$gate findITerm CLK]
  lappend ::sram_clock_pins [list [lindex $entry 0] $gate $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "memory clocks: [llength $::sram_clock_pins] memory clock gates taken off the tree"
