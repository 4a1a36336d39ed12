# SRAM clock ladder at the clk port
# The early taps of the macros come from the free branches of the tree, and the derivative's tree
# may have none near the macro row early enough: with its root in the middle of the band (66 ps at
# SS) and its next level at 112 ps, every macro ended 35 to 45 ps ahead at SS and 22 to 32 ps at
# FF. Here the macros are fed before the shared hook runs, from a chain of buffers at the clk port
# beside the row, whose rungs step by about 15 ps from about 30 ps. Rungs that feed no macro are
# removed once the tree is repaired.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set ladder_net [[$block findBTerm clk] getNet]
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set ladder_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
# two rows below the core's north edge, or at the height in dbu that the layout's hook gives
if {[info exists ::sram_ladder_y]} {
  set ladder_y $::sram_ladder_y
} else {
  set ladder_y [expr {[[$block getCoreArea] yMax] - 2 * $row_height}]
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement
set ladder_target [expr {[mean_clock_arrival clk slow] - $::env(SRAM_CLOCK_OFFSET)}]

proc ladder_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# The feed buffer, its wire and the gate add about 75 ps at SS, so the rungs reach up to 40 ps
# short of the macros' aim.
set ::sram_ladder {}
set rung_arrivals {}
set arrival 0.0
while {$arrival < $ladder_target - 40.0 && [llength $::sram_ladder] < 16} {
  set rung [llength $::sram_ladder]
  set master [expr {$rung == 0 ? "BUFx12f_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] sram_clock_rung_$rung]
  set output [odb::dbNet_create $block sram_clock_ladder_$rung]
  $output setSigType CLOCK
  [$inst findITerm A] connect $ladder_net
  [$inst findITerm Y] connect $output
  $inst setLocation $ladder_x [expr {$ladder_y - $rung * $row_height}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  lappend ::sram_ladder $inst
  set ladder_net $output
  estimate_parasitics -placement
  set arrival [ladder_arrival [get_pins [$inst getName]/Y]]
  lappend rung_arrivals $arrival
  puts [format "sram clock ladder: rung %d (%s) at %.1f ps" $rung $master $arrival]
}

# feeds
# Each macro's clock gate (or the macro) is driven by a BUFx12f of its own at the ladder, through
# up to 80 um of wire, fed from a rung. A late feed steps down one rung a round and an early one
# up, until it lands within 8 ps of the aim or early, and never steps up again once it has stepped
# down. A feed left early then gets up to three BUFx2 delay cells in front of its buffer.
set x [expr {$ladder_x / double($dbu)}]
set y [expr {$ladder_y / double($dbu)}]
set feeds {}
foreach entry $::sram_clock_pins {
  lassign $entry inst gate pin
  $pin connect [[[lindex $::sram_ladder 0] findITerm Y] getNet]
  set sink [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $sink \
    -location [list $x $y] -buffer_name sram_clock_buffer -net_name sram_clock]
  lappend feeds [list $inst [$block findInst [get_full_name $buffer]] 0 0 $x $y]
}
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set next {}
  foreach feed $feeds {
    lassign $feed inst buffer rung settled x y
    set error [expr {[ladder_arrival [get_pins [$inst getName]/clk]] - $ladder_target}]
    set want $rung
    if {$error > 8.0 && $rung > 0} {
      set want [expr {$rung - 1}]
      set settled 1
    } elseif {$error < -20.0 && !$settled && $rung < [llength $::sram_ladder] - 1} {
      set want [expr {$rung + 1}]
    }
    if {$want != $rung} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [[[lindex $::sram_ladder $want] findITerm Y] getNet]
      incr moved
    }
    lappend next [list $inst $buffer $want $settled $x $y]
  }
  set feeds $next
  puts "sram clock ladder: round $round moved $moved feeds"
  if {!$moved} {
    break
  }
}
set delay_cells {}
foreach feed $feeds {
  lassign $feed inst buffer rung settled x y
  for {set added 0} {$added < 3} {incr added} {
    estimate_parasitics -placement
    if {[ladder_arrival [get_pins [$inst getName]/clk]] - $ladder_target > -8.0} {
      break
    }
    lappend delay_cells [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$buffer getName]/A] \
      -location [list $x $y] -buffer_name sram_clock_delay -net_name sram_clock_delay]
  }
}
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
}
set_dont_touch [lmap feed $feeds { get_cells [[lindex $feed 1] getName] }]
estimate_parasitics -placement
foreach feed $feeds {
  lassign $feed inst buffer rung
  puts [format "sram clock ladder: %s on rung %d, %.1f ps ahead of the registers at slow" [$inst getName] $rung \
    [expr {$ladder_target + $::env(SRAM_CLOCK_OFFSET) - [ladder_arrival [get_pins [$inst getName]/clk]]}]]
}

# the shared tree hook, with the macros already fed
set sram_clock_pins $::sram_clock_pins
set ::sram_clock_pins {}
source [file join [file dirname [info script]] cts_repair.tcl]
set ::sram_clock_pins $sram_clock_pins

# unused rungs
foreach inst [lreverse $::sram_ladder] {
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getITerms]] > 1} {
    break
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "sram clock ladder: [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] sram_clock_rung_*]] rungs kept"

# SRAM gate enables against the early clock
foreach entry $::sram_clock_pins {
  lassign $entry inst gate
  if {$gate ne ""} {
    set path [lindex [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay max] 0]
    puts [format "sram clock ladder: %s/ENA setup slack %.1f ps" [$gate getName] [get_property $path slack]]
  }
}

# macro offsets after repair
# The clock report needs every macro at least 60 ps ahead of the flip-flops at FF, so the tree stage
# stops here below 65 ps, or below the figure that the layout's hook gives.
set clock_stop [expr {[info exists ::sram_clock_stop] ? $::sram_clock_stop : 65.0}]
estimate_parasitics -placement
set registers_fast [mean_clock_arrival clk fast]
foreach entry $::sram_clock_pins {
  set macro [lindex $entry 0]
  with_output_to_variable text { report_arrival -scene fast -digits 3 [get_pins [$macro getName]/clk] }
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  set ahead [expr {$registers_fast - ($early + $late) / 2.0}]
  puts [format "sram clock ladder: %s %.1f ps ahead of the registers at fast" [$macro getName] $ahead]
  if {$ahead < $clock_stop} {
    error "[$macro getName] is only [format %.1f $ahead] ps ahead of the registers at fast"
  }
}
