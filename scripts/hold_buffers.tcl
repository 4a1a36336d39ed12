read_db $::env(CHECK_DB)
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}
set block [ord::get_db_block]
set pattern {^hold[0-9]+$}

proc hold_fail {text} {
  puts "hold_buffers: failed, $text"
  exit 1
}

# a clock tree shows as a buffer on the core clock port's net
set tree 0
foreach pin [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|INV|CKINV)} [[[$pin getInst] getMaster] getName]]} {
    set tree 1
  }
}
if {!$tree} {
  hold_fail "$::env(CHECK_DB) has no clock tree, so hold has not been repaired on it"
}

# the repair's hold buffers, known by their names
set hold {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
    continue
  }
  incr cells
  if {[regexp $pattern [$inst getName]]} {
    dict set hold $inst 1
  }
}
if {![dict size $hold]} {
  hold_fail "no cell of $::env(CHECK_DB) is named as the repair names its hold buffers ($pattern)"
}

proc repeater {inst} {
  expr {![[$inst getMaster] isBlock] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}

proc single_input {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc single_output {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# loads behind a buffer, through other buffers and inverters: {pin ITERM} or {port BTERM}
proc hold_ends {inst} {
  set ends {}
  set pending [list [[single_output $inst] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port $bterm]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      if {[repeater [$pin getInst]]} {
        lappend pending [[single_output [$pin getInst]] getNet]
      } else {
        lappend ends [list pin $pin]
      }
    }
  }
  return $ends
}

# what drives a buffer's input, through other buffers and inverters: {port BTERM}, {cell INST} or {}
proc hold_start {inst} {
  while 1 {
    set net [[single_input $inst] getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![repeater $inst]} {
      return [list cell $inst]
    }
  }
}

# clock nets from a register's leaf up to the port, through tree buffers and clock gates
proc clock_path {inst} {
  set path {}
  set pin [$inst findITerm CLK]
  while {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    set net [$pin getNet]
    lappend path $net
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set pin [expr {[string match ICG* [[$gate getMaster] getName]] ? [$gate findITerm CLK] : [single_input $gate]}]
  }
  return $path
}

# levels from the capturing register's leaf net up to the first net that both clock paths share
proc shared_level {launch capture} {
  set launch_path [clock_path $launch]
  set level 0
  foreach net [clock_path $capture] {
    if {$net in $launch_path} {
      return $level
    }
    incr level
  }
  return ""
}

proc flip_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# class and cause of each string of buffers, judged from its first
set classes {}
set causes {}
set strings {}
set levels {}
dict for {inst flag} $hold {
  set input [[single_input $inst] getNet]
  if {$input ne "NULL"} {
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [dict exists $hold [$driver getInst]]} {
      continue
    }
  }
  set ends [hold_ends $inst]
  if {![llength $ends]} {
    hold_fail "hold buffer [$inst getName] drives no load"
  }
  set pending [list $inst]
  set members {}
  while {[llength $pending]} {
    set pending [lassign $pending member]
    lappend members $member
    foreach pin [[[single_output $member] getNet] getITerms] {
      if {[$pin isInputSignal] && [dict exists $hold [$pin getInst]]} {
        lappend pending [$pin getInst]
      }
    }
  }
  set count [llength $members]

  lassign [hold_start $inst] start_kind start
  set pins {}
  set out_port 0
  foreach end $ends {
    lassign $end kind object
    if {$kind eq "port"} {
      set out_port 1
    } else {
      lappend pins $object
    }
  }
  set capture ""
  set class other
  if {$start_kind eq "port" || $out_port} {
    set class port
  } else {
    foreach rank {macro gate scan data} {
      foreach pin $pins {
        set load [$pin getInst]
        set name [[$pin getMTerm] getName]
        set found [switch $rank {
          macro { expr {[[$load getMaster] isBlock]} }
          gate { expr {[string match ICG* [[$load getMaster] getName]] && $name in {ENA SE}} }
          scan { expr {[flip_flop $load] && $name eq "SI"} }
          data { expr {[flip_flop $load] && $name eq "D"} }
        }]
        if {$found} {
          set class $rank
          set capture $load
          break
        }
      }
      if {$class ne "other"} {
        break
      }
    }
  }

  switch $class {
    port {
      set cause "port budget"
    }
    macro {
      set cause "macro clocked early"
    }
    other {
      set cause "inside logic"
    }
    default {
      if {$start_kind ne "cell" || !([flip_flop $start] || [string match ICG* [[$start getMaster] getName]])} {
        set cause "through logic"
      } else {
        set level [shared_level $start $capture]
        if {$level eq ""} {
          set cause "another clock"
        } elseif {$level == 0} {
          set cause "same leaf net"
        } else {
          set cause "different leaf nets"
          dict incr levels [expr {min($level, 4)}] $count
        }
      }
    }
  }
  dict incr classes $class $count
  dict incr causes "$class\t$cause" $count
  dict incr strings "$class\t$cause"
}

# table
set lines {}
set names {scan "scan input" data "flip-flop data input" port "port" gate "clock-gate enable"
           macro "SRAM input" other "other"}
set total [dict size $hold]
lappend lines [format "hold buffers: %d of %d cells (%.1f%%) in %s" $total $cells [expr {100.0 * $total / $cells}] \
  $::env(CHECK_DB)]
lappend lines [format "%-22s %-22s %8s %8s" class cause buffers strings]
foreach {class label} $names {
  if {![dict exists $classes $class]} {
    lappend lines [format "%-22s %-22s %8d %8d" $label - 0 0]
    continue
  }
  foreach key [lsort [dict keys $causes "$class\t*"]] {
    lappend lines [format "%-22s %-22s %8d %8d" $label [lindex [split $key \t] 1] [dict get $causes $key] \
      [dict get $strings $key]]
  }
}
if {[dict size $levels]} {
  set spread {}
  foreach level [lsort -integer [dict keys $levels]] {
    lappend spread "[expr {$level == 4 ? "4 or more" : $level}]: [dict get $levels $level]"
  }
  lappend lines "different leaf nets, by levels up to the shared clock net: [join $spread {, }]"
}
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "hold_buffers: passed"
