# placed design
set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x128.lef fakeram_256x64.lef fakeram7_256x34.lef} {
  read_lef $platform/lef/$lef
}
read_def $::env(DEF)
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults 0
proc fault {text} {
  upvar #0 faults faults
  incr faults
  puts "fault: $text"
}
proc um {value} {
  expr {$value / $::dbu}
}

# the flow's settings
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
set halo [dict get $settings MACRO_HALO]
set row_min [dict get $settings ROW_MIN_WIDTH]
set channel_min [dict get $settings MACRO_CHANNEL_MIN]

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline and utilization
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - [dict get $settings CORE_ASPECT]) > 0.01} {
  fault [format "core aspect %.3f, not %s" $aspect [dict get $settings CORE_ASPECT]]
}
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $area / ($core_width * $core_height)}]
puts [format "core %.2f x %.2f um, utilization %.1f%% of the fixed outline" $core_width $core_height $utilization]
if {$utilization > [dict get $settings PLACED_UTILIZATION_MAX]} {
  fault [format "utilization %.1f%% of the fixed outline" $utilization]
}

# the outline that the top level reserves
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  set drawn [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [um $value] }]
  set fixed [lmap value [dict get $settings $name] { format %.3f $value }]
  if {$drawn ne $fixed} {
    fault "[string tolower [string map {_AREA ""} $name]] is $drawn, not the fixed $fixed"
  }
}

if {[dict exists $settings MACRO_ORDER]} {
  # memory blocks west to east: each memory's macros in bit order down a west column with its pins
  # west and then down an east column with its pins east, the top tier flipped and at the north edge,
  # and every pin edge facing an opening
  set memories {}
  foreach inst $macros {
    if {![regexp {^(.+)[./]u_macro([0-9]+)$} [$inst getName] -> memory bit]} {
      fault "macro [$inst getName] belongs to no memory"
      continue
    }
    dict lappend memories $memory [list $bit $inst]
  }
  set order [lmap entry [lsort -integer -index 1 [lmap memory [dict keys $memories] {
    list $memory [tcl::mathfunc::min {*}[lmap entry [dict get $memories $memory] { [[lindex $entry 1] getBBox] xMin }]]
  }]] { lindex $entry 0 }]
  if {$order ne [dict get $settings MACRO_ORDER]} {
    fault "memories stand $order from west to east, not [dict get $settings MACRO_ORDER]"
  }
  # the macro step snaps the openings to whole sites
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set opening_min [expr {round([dict get $settings MACRO_EDGE_OPENING] * $dbu) - $site_width / 2}]
  dict for {memory entries} $memories {
    set entries [lsort -integer -index 0 $entries]
    set tiers [expr {([llength $entries] + 1) / 2}]
    set west [tcl::mathfunc::min {*}[lmap entry $entries { [[lindex $entry 1] getBBox] xMin }]]
    foreach entry $entries position [lsearch -all $entries *] {
      set inst [lindex $entry 1]
      set box [$inst getBBox]
      set column [expr {$position / $tiers}]
      set tier [expr {$position % $tiers}]
      set orient [lindex {{R0 MY} {MX R180}} [expr {$tier == 0}] $column]
      if {[$inst getOrient] ne $orient} {
        fault "macro [$inst getName] is [$inst getOrient], not $orient"
      }
      if {[$box xMin] != $west + $column * ([$box xMax] - [$box xMin])} {
        fault "macro [$inst getName] is not in column $column of $memory"
      }
      if {$tier == 0 && [$core yMax] - [$box yMax] > round($dbu * 0.024)} {
        fault [format "macro %s ends %.3f um below the core's north edge" [$inst getName] [um [expr {[$core yMax] - [$box yMax]}]]]
      }
      set clearance [expr {$column ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
      foreach other $macros {
        set outline [$other getBBox]
        if {$other ne $inst && [$outline yMax] > [$box yMin] && [$outline yMin] < [$box yMax]} {
          set gap [expr {$column ? [$outline xMin] - [$box xMax] : [$box xMin] - [$outline xMax]}]
          if {$gap >= 0} {
            set clearance [expr {min($clearance, $gap)}]
          }
        }
      }
      if {$clearance < $opening_min} {
        fault [format "the pins of macro %s face an opening of %.2f um" [$inst getName] [um $clearance]]
      }
    }
  }
} else {
  # macro row: pairs west to east, pin edges facing, flush with the north edge
  set order {u_page0 u_page1 u_flag0 u_flag1 u_outbuf u_table}
  set row [lsort -integer -index 1 [lmap inst $macros { list $inst [[$inst getBBox] xMin] }]]
  if {[llength $row] != 6} {
    fault "[llength $row] macros, not 6"
  }
  set previous ""
  foreach entry $row unit $order index {0 1 2 3 4 5} {
    set inst [lindex $entry 0]
    set box [$inst getBBox]
    if {![string match "$unit.*" [$inst getName]]} {
      fault "macro [$inst getName] stands where $unit belongs"
    }
    set orient [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $orient} {
      fault "macro [$inst getName] is [$inst getOrient], not $orient"
    }
    if {[$box yMax] != [$core yMax]} {
      fault [format "macro %s ends %.3f um below the core's north edge" [$inst getName] [um [expr {[$core yMax] - [$box yMax]}]]]
    }
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$index % 2 && $gap < $channel_min} {
        fault [format "channel of %.2f um west of %s" $gap [$inst getName]]
      }
      if {!($index % 2) && $gap != 0} {
        fault [format "pairs stand %.2f um apart at %s, not back to back" $gap [$inst getName]]
      }
    }
    set previous $inst
  }
}

# keep-outs: rows long enough for a tap, no cell in a macro's halo
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  if {[um [$box dx]] < $row_min} {
    fault [format "row %s is %.2f um long" [$row_object getName] [um [$box dx]]]
  }
}
set margin [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set outline [$macro getBBox]
    if {[$box xMax] > [$outline xMin] - $margin && [$box xMin] < [$outline xMax] + $margin &&
        [$box yMax] > [$outline yMin] - $margin && [$box yMin] < [$outline yMax] + $margin} {
      fault "cell [$inst getName] lies within the halo of [$macro getName]"
    }
  }
}

# pins: streams and status on the south edge in the interface's order, the rest on the north edge
# in the openings of the macro row
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits [format {%s[%d]} $name $bit]
  }
  return $bits
}
set south [list s_axis_tvalid s_axis_tlast s_axis_tready {*}[bus s_axis_tdata 128] \
  m_axis_tvalid m_axis_tlast m_axis_tready {*}[bus m_axis_tdata 128] \
  sts_valid sts_ready {*}[bus sts_data 64]]
set found_south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > [[[[ord::get_db] getTech] findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]} {
    fault "pin $name is on [$layer getName], above [dict get $settings MAX_ROUTING_LAYER]"
  }
  if {$name in $south} {
    if {[$box yMin] != [$die yMin]} {
      fault "pin $name is not on the south edge"
    }
    lappend found_south [list $name [$box xMin]]
  } else {
    if {[$box yMax] != [$die yMax]} {
      fault "pin $name is not on the north edge"
    }
    foreach macro $macros {
      set outline [$macro getBBox]
      if {[$box xMax] > [$outline xMin] && [$box xMin] < [$outline xMax]} {
        fault "pin $name stands over [$macro getName]"
      }
    }
  }
}
set west_to_east [lmap entry [lsort -integer -index 1 $found_south] { lindex $entry 0 }]
if {$west_to_east ne $south} {
  for {set index 0} {$index < [llength $south]} {incr index} {
    if {[lindex $south $index] ne [lindex $west_to_east $index]} {
      fault "south pin $index is [lindex $west_to_east $index], not [lindex $south $index]"
      break
    }
  }
}

# the grid reaches every macro's supply rails from M5
foreach macro $macros {
  set outline [$macro getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "M4" && [$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
            [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
          incr vias
        }
      }
    }
    if {!$vias} {
      fault "no via joins the $net rails of [$macro getName] to the grid"
    }
  }
}

# supply pins are M9 straps
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fault "supply pin of $net on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# routing layers
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fault "signals route up to [dict get $settings MAX_ROUTING_LAYER], not M7"
}

# scan chains, traced from each scan_in through SI and QN to its scan_out
# what drives a net, looked for through buffers, inverters and clock gates: {port NAME} or {cell INST}
proc source_of {net} {
  while 1 {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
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
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [list cell $inst]
    }
  }
}
proc clock_of {inst} {
  lindex [source_of [[$inst findITerm CLK] getNet]] 1
}

set scan_cells {}
set next {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  # unused spares have their clock tied and stand outside the chains
  set clock_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$clock_driver ne "NULL" && [string match TIE* [[[$clock_driver getInst] getMaster] getName]]} {
    continue
  }
  lappend scan_cells $inst
  lassign [source_of [[$inst findITerm SI] getNet]] kind source
  if {$kind eq ""} {
    fault "SI of [$inst getName] is not driven"
    continue
  }
  set key [expr {$kind eq "port" ? $source : [$source getName]}]
  if {[dict exists $next $key]} {
    fault "$key drives the scan input of two flip-flops"
  }
  dict set next $key $inst
}
set covered 0
set lengths {}
for {set chain 0} {$chain < 17} {incr chain} {
  set key "scan_in\[$chain\]"
  set cells {}
  while {[dict exists $next $key]} {
    set inst [dict get $next $key]
    lappend cells $inst
    set key [$inst getName]
  }
  if {![llength $cells]} {
    fault "chain $chain is empty"
    continue
  }
  incr covered [llength $cells]
  if {$chain < 16} {
    dict set lengths $chain [llength $cells]
  }
  set last [lindex $cells end]
  if {[lindex [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] 1] ne $last} {
    fault "chain $chain does not end on scan_out\[$chain\]"
  }
  set clocks [lsort -unique [lmap inst $cells { clock_of $inst }]]
  set expected [expr {$chain == 16 ? "apb_clk" : "clk"}]
  if {$clocks ne $expected} {
    fault "chain $chain runs on $clocks, not $expected"
  }
  lassign [source_of [[$last findITerm D] getNet]] kind source
  if {$kind eq "port" || ($kind eq "cell" && [string match SDFH* [[$source getMaster] getName]] &&
      [clock_of $source] ne [clock_of $last])} {
    fault "chain $chain ends on a synchronizer's first stage, [$last getName]"
  }
  puts [format "chain %2d: %5d flip-flops on %s" $chain [llength $cells] $clocks]
}

# the longest clk chain sets the shift time, so it may stand at most 2% above the mean
if {[dict size $lengths]} {
  set mean [expr {double([tcl::mathop::+ {*}[dict values $lengths]]) / [dict size $lengths]}]
  lassign [lsort -integer -stride 2 -index 1 -decreasing $lengths] chain longest
  set over [expr {100.0 * ($longest / $mean - 1)}]
  puts [format "clk chains: longest %d flip-flops (chain %d), mean %.1f, %.1f%% above the mean, %d shift cycles a pattern" \
    $longest $chain $mean $over [expr {$longest + 1}]]
  if {$over > 2.0} {
    fault [format "the longest clk chain, chain %d with %d flip-flops, stands %.1f%% above the mean of %.1f" \
      $chain $longest $over $mean]
  }
}
if {$covered != [llength $scan_cells]} {
  fault "the chains hold $covered of [llength $scan_cells] scan flip-flops"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [string match DFF* [$master getName]]} {
    fault "[$inst getName] is not a scan flip-flop"
  }
}

if {$faults} {
  puts "check_floorplan: $faults faults"
  exit 1
}
puts "check_floorplan: passed"
