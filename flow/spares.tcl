set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# group contents, by kind: the cells the netlist uses most, two scan flip-flops and two hold buffers
set spare_kinds {
  sdf SDFHx1 2
  ao32 AO32x1 1
  ao22 AO22x1 1
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  oa211 OA211x2 1
  nand2 NAND2xp67 2
  nor2 NOR2xp67 2
  and2 AND2x2 1
  or2 OR2x2 1
  xor2 XOR2x2 1
  inv INVx1 2
  buf BUFx2 1
  hb HB1xp67 2
}
set control_units {u_ctrl u_stream u_loader u_cfg u_apb u_shift}
set datapath_units {u_synd u_flip u_count}
set control_pitch [expr {int(12.0 * $micron)}]
set datapath_pitch [expr {2 * $control_pitch}]
set bin [expr {int(6.0 * $micron)}]
set bin_floor 6
set control_share 0.25

# unit of each placed standard cell, counted in bins of 6 um
set core [$block getCoreArea]
array set bin_count {}
array set bin_total {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set unit [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
  if {[lsearch -exact [concat $control_units $datapath_units] $unit] < 0} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
  set key "$column,$row,$unit"
  if {[info exists bin_count($key)]} {
    incr bin_count($key)
  } else {
    set bin_count($key) 1
  }
  if {[info exists bin_total($column,$row)]} {
    incr bin_total($column,$row)
  } else {
    set bin_total($column,$row) 1
  }
}

# owner of a bin: the control unit with most cells there if they are a quarter of the bin's, else
# the unit with most
array set owner {}
array set owner_count {}
foreach class {datapath control} {
  foreach key [array names bin_count] {
    lassign [split $key ,] column row unit
    set count $bin_count($key)
    if {$count < $bin_floor} {
      continue
    }
    if {$class eq "control" && ([lsearch -exact $control_units $unit] < 0 || $count < $control_share * $bin_total($column,$row))} {
      continue
    }
    if {![info exists owner_count($column,$row,$class)] || $count > $owner_count($column,$row,$class)} {
      set owner($column,$row,$class) $unit
      set owner_count($column,$row,$class) $count
    }
  }
}

# lattice points: every 12 um where control logic is, every 24 um elsewhere
set sites {}
for {set x [expr {[$core xMin] + $control_pitch / 2}]} {$x < [$core xMax]} {incr x $control_pitch} {
  for {set y [expr {[$core yMin] + $control_pitch / 2}]} {$y < [$core yMax]} {incr y $control_pitch} {
    set column [expr {($x - [$core xMin]) / $bin}]
    set row [expr {($y - [$core yMin]) / $bin}]
    set on_coarse [expr {(($x - [$core xMin]) / $control_pitch) % 2 == 0 && (($y - [$core yMin]) / $control_pitch) % 2 == 0}]
    if {[info exists owner($column,$row,control)]} {
      lappend sites [list $owner($column,$row,control) $x $y]
    } elseif {$on_coarse && [info exists owner($column,$row,datapath)]} {
      lappend sites [list $owner($column,$row,datapath) $x $y]
    }
  }
}

# a unit that no lattice point reached gets one group at its densest bin
foreach unit [concat $control_units $datapath_units] {
  if {[lsearch -index 0 $sites $unit] >= 0} {
    continue
  }
  set best 0
  foreach key [array names bin_count "*,$unit"] {
    if {$bin_count($key) > $best} {
      set best $bin_count($key)
      lassign [split $key ,] column row
    }
  }
  if {$best} {
    lappend sites [list $unit [expr {[$core xMin] + $column * $bin + $bin / 2}] [expr {[$core yMin] + $row * $bin + $bin / 2}]]
  }
}

# The cells of a group stand in two rows around its point, and detailed placement makes them legal.
# Every input is tied low, outputs stay open, and the flip-flops' clocks are tied too, so they stay
# off the clock tree and out of the scan chains until an ECO uses them. Timing repair must not take
# the gates or their tie nets, so both are marked; the flip-flops stay free because the tree builder
# refuses a marked flip-flop.
set row_height [[$db findMaster SDFHx1_ASAP7_75t_L] getHeight]
array set group_number {}
set total 0
foreach site $sites {
  lassign $site unit x y
  set short [string range $unit 2 end]
  if {[info exists group_number($short)]} {
    incr group_number($short)
  } else {
    set group_number($short) 0
  }
  set prefix [format "spare_%s_%02d" $short $group_number($short)]

  set tie_flops [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie_flops]
  set tie_gates [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie_gates]
  set net_flops [odb::dbNet_create $block ${prefix}_low_flops]
  set net_gates [odb::dbNet_create $block ${prefix}_low_gates]
  [$tie_flops findITerm L] connect $net_flops
  [$tie_gates findITerm L] connect $net_gates
  $tie_gates setDoNotTouch 1
  $tie_flops setDoNotTouch 1

  set cells [list $tie_flops $tie_gates]
  foreach {kind cell count} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] ${prefix}_${kind}_$index]
      set low [expr {$kind eq "sdf" ? $net_flops : $net_gates}]
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK"} {
          $pin connect $low
        }
      }
      if {$kind ne "sdf"} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }
  $net_flops setDoNotTouch 1
  $net_gates setDoNotTouch 1

  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr {$x - $width / 4}]
  set offset 0
  foreach inst $cells {
    set row [expr {$offset > $width / 2 ? 1 : 0}]
    set column [expr {$row ? $offset - $width / 2 : $offset}]
    $inst setLocation [expr {$left + $column}] [expr {$y - $row_height + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
  }
  incr total [llength $cells]
}
global_connect

set summary {}
foreach short [lsort [array names group_number]] {
  lappend summary "$short [expr {$group_number($short) + 1}]"
}
puts "spares: [llength $sites] groups, $total cells ([join $summary {, }])"
