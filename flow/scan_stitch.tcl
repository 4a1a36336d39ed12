set block [ord::get_db_block]

# the pins were fixed in the floorplan, so the flow skipped its own first placement
set scan_cells {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_cells $inst
  }
}
if {![[lindex $scan_cells 0] isPlaced]} {
  global_placement -density $::env(PLACE_DENSITY)
}

# what drives a pin, looked for through buffers, inverters and clock gates: {port NAME} or {cell INST}
proc source_of {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return [list cell $inst]
    }
  }
}

proc clock_of {inst} {
  lindex [source_of [$inst findITerm CLK]] 1
}

# a synchronizer's first stage takes a port or another domain's register straight into D
proc first_stage {inst} {
  lassign [source_of [$inst findITerm D]] kind origin
  switch $kind {
    port { return 1 }
    cell { return [expr {[string match SDFH* [[$origin getMaster] getName]] && [clock_of $origin] ne [clock_of $inst]}] }
    default { return 0 }
  }
}

# a net that no longer reaches a load goes, with the cells that only drove it
proc drop_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      return
    }
    lappend drivers [$pin getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_unloaded $input
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# down the west half, up the east half
proc serpentine {cells} {
  set by_x [lsort -integer -index 1 [lmap inst $cells { list $inst {*}[centre $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
  lmap entry [concat $down $up] { lindex $entry 0 }
}

set core_cells {}
set apb_cells {}
foreach inst $scan_cells {
  switch [clock_of $inst] {
    clk {
      lappend core_cells $inst
    }
    apb_clk {
      lappend apb_cells $inst
    }
    default {
      error "scan stitch: [$inst getName] is clocked by neither clk nor apb_clk"
    }
  }
}

# chains
# Sixteen chains run on clk and one on apb_clk. The clk flip-flops are dealt out to sixteen strips
# from west to east with equal counts. Each chain runs down the west half of its strip and back up
# the east half, so that it starts and ends near the macro row, where its pins are.
set chains {}
set by_x [lmap entry [lsort -integer -index 1 [lmap inst $core_cells { list $inst {*}[centre $inst] }]] { lindex $entry 0 }]
set count [llength $by_x]
for {set chain 0} {$chain < 16} {incr chain} {
  set first [expr {$chain * $count / 16}]
  set last [expr {($chain + 1) * $count / 16 - 1}]
  lappend chains [serpentine [lrange $by_x $first $last]]
}
lappend chains [serpentine $apb_cells]

# no chain may end on a synchronizer's first stage, so such an end trades places with a neighbour
for {set index 0} {$index < [llength $chains]} {incr index} {
  set cells [lindex $chains $index]
  set end [expr {[llength $cells] - 1}]
  while {[first_stage [lindex $cells $end]]} {
    incr end -1
  }
  if {$end != [llength $cells] - 1} {
    set cells [linsert [lreplace $cells $end $end] end [lindex $cells $end]]
    lset chains $index $cells
  }
}

# wiring: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
for {set index 0} {$index < [llength $chains]} {incr index} {
  set cells [lindex $chains $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $cells {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # the port was tied low until now
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  drop_unloaded $tied
  puts [format "scan chain %2d: %5d flip-flops, %s to %s" $index [llength $cells] \
    [[lindex $cells 0] getName] [[lindex $cells end] getName]]
}
