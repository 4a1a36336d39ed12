# stage pairs onto shared leaves
# In the 42 um band the clock gates of two stages that exchange direct hops stand 20 to 40 um apart
# more often than in the full outline, beyond the reach of the shared leaf regroup, and hold repair
# pads the hops between their leaves. Before that regroup, each pair of sinks (clock gates or
# flip-flops on a leaf) with hops between different leaves is joined on one of the two leaves,
# the pairs with most hops first, where the moved sink stands within 40 um of a sink of that leaf
# and the two leaves arrive within 8 ps of each other. A move that shifts the moved sink's
# registers by more than 8 ps is taken back, and each sink moves once.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pair_reach [expr {40.0 * $dbu}]
set pair_skew 8.0

proc pair_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc pair_repeater {inst} {
  expr {![[$inst getMaster] isBlock] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}

proc pair_input {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
  return NULL
}

# leaves and their sinks
array unset leaf_of
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && ![$inst isDoNotTouch]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {([string match ICG* $master] || [string match SDFH* $master]) && [[$pin getMTerm] getName] eq "CLK"} {
      set leaf_of($inst) $net
    }
  }
}

# the sink behind each flip-flop
array unset sink_of
foreach sink [array names leaf_of] {
  if {[string match SDFH* [[$sink getMaster] getName]]} {
    set sink_of($sink) $sink
    continue
  }
  set pending [list [[$sink findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] && [[$pin getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set sink_of($inst) $sink
      } elseif {[pair_repeater $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
}

# direct hops between sinks, through buffers and inverters only
set hops {}
set register_of {}
foreach flop [array names sink_of] {
  dict set register_of $sink_of($flop) $flop
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[pair_repeater $inst]} {
      set net [[pair_input $inst] getNet]
      continue
    }
    if {[info exists sink_of($inst)] && $sink_of($inst) ne $sink_of($flop)} {
      dict incr hops [lsort [list $sink_of($inst) $sink_of($flop)]]
    }
    break
  }
}

proc pair_parent {net} {
  return [[pair_input [[$net getFirstOutput] getInst]] getNet]
}

proc pair_near {inst net reach} {
  set box [$inst getBBox]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] || [$pin getInst] eq $inst} {
      continue
    }
    set other [[$pin getInst] getBBox]
    if {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter]) <= $reach} {
      return 1
    }
  }
  return 0
}

# moves
set moved_sinks {}
set crossing 0
set joined 0
set refused 0
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $hops] {
  lassign $pair first second
  if {$leaf_of($first) eq $leaf_of($second) || [pair_parent $leaf_of($first)] eq [pair_parent $leaf_of($second)]} {
    continue
  }
  incr crossing $count
  foreach {sink target} [list $second $first $first $second] {
    set from $leaf_of($sink)
    set to $leaf_of($target)
    if {[dict exists $moved_sinks $sink] || ![pair_near $sink $to $pair_reach]} {
      continue
    }
    set leaf_skew [expr {abs([pair_arrival [get_pins [[[$to getFirstOutput] getInst] getName]/Y]] -
      [pair_arrival [get_pins [[[$from getFirstOutput] getInst] getName]/Y]])}]
    if {$leaf_skew > $pair_skew} {
      continue
    }
    set register [get_pins [[dict get $register_of $sink] getName]/CLK]
    set arrival [pair_arrival $register]
    set pin [$sink findITerm CLK]
    $pin disconnect
    $pin connect $to
    estimate_parasitics -placement
    dict set moved_sinks $sink 1
    if {abs([pair_arrival $register] - $arrival) > $pair_skew} {
      $pin disconnect
      $pin connect $from
      estimate_parasitics -placement
      incr refused
      continue
    }
    set leaf_of($sink) $to
    incr joined $count
    break
  }
}
puts [format "stage pairs: %d hops between leaves that part above their parents, %d of them joined on one leaf, %d sinks moved, %d moves taken back" \
  $crossing $joined [expr {[dict size $moved_sinks] - $refused}] $refused]
