# design after the clock tree, at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/4_cts.odb
read_sdc $::env(RESULTS_DIR)/4_cts.sdc
source flow/rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/cts_clock.txt w]

# the rising clock edge at a pin, midway between early and late, in ps
proc clock_arrival {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# insertion and skew at the registers
# Macros and clock gates are no sinks of the tree and are left out here.
foreach clock {clk apb_clk} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins $pin
    }
  }
  foreach scene {slow fast} {
    set arrivals {}
    foreach pin $pins {
      set arrival [clock_arrival $pin $scene $clock]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    dict set means $clock $scene $mean
    puts $report [format "%-8s %-5s %5d registers  insertion %6.1f to %6.1f ps, mean %6.1f, spread %5.1f ps" \
      $clock $scene [llength $arrivals] $low $high $mean [expr {$high - $low}]]
  }
}
puts $report ""

# SRAM clocks against the registers, and their pins
set hold_buffers 0
set hold_loads {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && ![string match hold* [[$load getInst] getName]]} {
        dict incr hold_loads [[$load getMTerm] getName]
      }
    }
  }
}
puts $report [format "%-18s %9s %9s %10s %10s %12s" macro "ahead SS" "ahead FF" "hold FF" "setup SS" "hold buffers"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set clock_pin [get_pins $name/clk]
  set hold ""
  set setup ""
  set buffers 0
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ne "input" || $pin eq $clock_pin} {
      continue
    }
    set pin_hold [get_property $pin slack_min]
    set pin_setup [get_property $pin slack_max]
    if {$hold eq "" || $pin_hold < $hold} {
      set hold $pin_hold
    }
    if {$setup eq "" || $pin_setup < $setup} {
      set setup $pin_setup
    }
    set driver [[[[$block findInst $name] findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      incr buffers
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
  }
  puts $report [format "%-18s %9.1f %9.1f %10.1f %10.1f %12d" $name \
    [expr {[dict get $means clk slow] - [clock_arrival $clock_pin slow clk]}] \
    [expr {[dict get $means clk fast] - [clock_arrival $clock_pin fast clk]}] $hold $setup $buffers]
}
puts $report "\nhold buffers in the design: $hold_buffers, ending at pins [lsort -stride 2 -index 1 -integer -decreasing $hold_loads]"
puts $report ""
close $report

report_clock_skew -setup -scene slow >> $::env(REPORTS_DIR)/cts_clock.txt
report_clock_skew -hold -scene fast >> $::env(REPORTS_DIR)/cts_clock.txt
report_tns > $::env(REPORTS_DIR)/cts_timing.txt
report_worst_slack -max >> $::env(REPORTS_DIR)/cts_timing.txt
report_worst_slack -min >> $::env(REPORTS_DIR)/cts_timing.txt
report_checks -path_delay max -scene slow -group_path_count 5 -digits 1 >> $::env(REPORTS_DIR)/cts_timing.txt
report_checks -path_delay min -scene fast -group_path_count 5 -digits 1 >> $::env(REPORTS_DIR)/cts_timing.txt
