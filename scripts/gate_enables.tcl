read_db $::env(CHECK_DB)
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}
set block [ord::get_db_block]

# The stream and status ports reach a gate's enable only through registers. Such a port in the
# combinational fan-in of an ENA pin would have to settle before the gate's own clock pin, ahead of
# the flip-flops behind it, which their budgets of 270 to 370 ps at 0.8 ns do not allow for. The
# APB inputs keep half of a 5 ns period and may enable the gates of the request's capture.
set sequential {^(DFF|SDF|ICG|DHL|DLL|fakeram)}
set watched {s_axis_* m_axis_* sts_*}

# ports in the combinational fan-in of a net, walked back through every cell that is not a register
proc ports_behind {net} {
  global sequential visited watched
  if {[info exists visited($net)]} {
    return {}
  }
  set visited($net) 1
  set ports {}
  foreach bterm [$net getBTerms] {
    set name [$bterm getName]
    foreach pattern $watched {
      if {[$bterm getIoType] eq "INPUT" && [string match $pattern $name]} {
        lappend ports $name
      }
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[regexp $sequential [[$inst getMaster] getName]]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend ports {*}[ports_behind [$input getNet]]
      }
    }
  }
  return $ports
}

# An SRAM gate's enable comes from one flip-flop on the free clock, through buffers and inverters
# at most. Its clock input is tapped ahead of the registers, so logic there would eat a budget that
# is some 100 ps short of the registers', and a gated register could hold the enable past a cycle.
proc sram_enable_fault {gate} {
  set net [[$gate findITerm ENA] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {[llength [$net getBTerms]] || $driver eq "NULL"} {
      return "has no flip-flop behind its enable"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      break
    }
    set net [[lindex [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0] getNet]
  }
  if {![regexp {^(DFF|SDF)} $master]} {
    return "takes its enable from [$inst getName] ($master), not from a flip-flop"
  }
  set clock [[$inst findITerm CLK] getNet]
  set clock_driver [expr {$clock eq "NULL" ? "NULL" : [$clock getFirstOutput]}]
  while {$clock_driver ne "NULL"} {
    set source [$clock_driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return "takes its enable from [$inst getName], which is behind the clock gate [$source getName]"
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$source getMaster] getName]]} {
      break
    }
    set clock_driver [[[$source findITerm A] getNet] getFirstOutput]
  }
  return ""
}

set gates 0
set sram_gates 0
set faults {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  array unset visited
  set net [[$inst findITerm ENA] getNet]
  if {$net eq "NULL"} {
    lappend faults "[$inst getName] has no net on its enable"
    continue
  }
  set ports [lsort -unique [ports_behind $net]]
  if {[llength $ports]} {
    lappend faults "[$inst getName] has [join $ports {, }] in the fan-in of its enable"
  }
  # macros on the gated net, through clock buffers
  set macros {}
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending clocked]
    foreach pin [expr {$clocked eq "NULL" ? {} : [$clocked getITerms]}] {
      set load [$pin getInst]
      if {[$load isBlock]} {
        lappend macros [$load getName]
      } elseif {[$pin isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
  if {[llength $macros]} {
    incr sram_gates
    set fault [sram_enable_fault $inst]
    if {$fault ne ""} {
      lappend faults "[$inst getName], the gate of [join [lsort $macros] {, }], $fault"
    }
  }
}

set report [open $::env(REPORT) w]
puts $report "clock gates $gates, of which SRAM gates $sram_gates, with a fault in the enable [llength $faults]"
foreach fault $faults {
  puts $report $fault
}
close $report

if {$gates == 0} {
  puts "gate_enables: failed, $::env(CHECK_DB) has no clock gate"
  exit 1
}
set macros [llength [lmap inst [$block getInsts] { expr {[$inst isBlock] ? $inst : [continue]} }]]
if {$macros && !$sram_gates} {
  puts "gate_enables: failed, none of the $macros macros is clocked through a clock gate"
  exit 1
}
foreach fault $faults {
  puts "gate_enables: $fault"
}
if {[llength $faults]} {
  puts "gate_enables: failed, [llength $faults] of $gates clock gates have a faulty enable"
  exit 1
}
puts "gate_enables: passed, no stream or status port reaches the enable of any of the $gates clock gates, and each of the $sram_gates SRAM gates takes its enable from a flip-flop on the free clock"
