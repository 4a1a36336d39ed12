# routed base at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BASE_RESULTS)/final.odb
read_sdc $::env(BASE_RESULTS)/final.sdc
source flow/rc.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set report [open $::env(REPORTS_DIR)/metal_eco.txt w]
set touched {}
set used {}
set leaf_before {}

proc note {text} {
  puts $::report $text
  puts $text
}

proc eco_error {text} {
  note "metal_eco: failed, $text"
  close $::report
  error "metal_eco: $text"
}

# the one register whose name, without synthesis's suffix and the escapes of its brackets, is the given one
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set base [string map {\\ ""} [lindex [split [$inst getName] \$] 0]]
    if {$base eq $name && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    eco_error "[llength $found] registers are named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    eco_error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
  set pin [$net getFirstOutput]
  if {$pin eq "NULL"} {
    return NULL
  }
  $pin getInst
}

proc tie_net {net} {
  set inst [driver $net]
  expr {$inst ne "NULL" && [string match TIE* [[$inst getMaster] getName]]}
}

# moves a pin to a net and keeps both nets for the reroute
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    set from [$old getName]
  } else {
    set from "nothing"
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
  note [format "  %-40s %-5s %s (was %s)" [$inst getName] $pin [$net getName] $from]
}

# the nearest spare of a kind whose output is still open, to a point
proc take_spare {kind x y} {
  set best NULL
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match "spare_*_${kind}_*" $name] || [dict exists $::used $name]} {
      continue
    }
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    eco_error "no spare $kind is left"
  }
  dict set ::used [$best getName] $kind
  $best setDoNotTouch 0
  note [format "spare %s (%s), %.1f um from the logic it joins" [$best getName] [[$best getMaster] getName] \
    [expr {$best_distance / double([$::block getDbUnitsPerMicron])}]]
  return $best
}

# a gate from a spare, its pins joined to nets as given
proc spare_gate {kind near output connections} {
  lassign [center $near] x y
  set inst [take_spare $kind $x $y]
  foreach {pin net} $connections {
    join_pin $inst $pin $net
  }
  if {$output ne ""} {
    join_pin $inst [lindex $output 0] [lindex $output 1]
  }
  return $inst
}

# a new net for a spare's output
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::touched $name $net
  return $net
}

# the complement of a net: the input of the inverter that drives it, the output of an inverter that it
# drives, or a spare inverter's output
proc complement {net near name} {
  set inst [driver $net]
  if {$inst ne "NULL" && [regexp {^INV} [[$inst getMaster] getName]]} {
    return [pin_net $inst A]
  }
  foreach pin [$net getITerms] {
    set load [$pin getInst]
    if {[$pin isInputSignal] && [regexp {^INV} [[$load getMaster] getName]] && ![string match spare_* [$load getName]]} {
      return [pin_net $load Y]
    }
  }
  set output [new_net $name]
  spare_gate inv $near [list Y $output] [list A $net]
  return $output
}

# the scan flip-flop nearest to an instance on a leaf of the free-running register tree
proc chain_neighbour {near} {
  lassign [center $near] x y
  set best NULL
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $::used [$inst getName]] ||
        ![string match clknet_leaf_*_clk [[pin_net $inst CLK] getName]]} {
      continue
    }
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# earliest and latest clock arrival over a leaf's flip-flops, in ps
proc leaf_arrivals {net} {
  set arrivals {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[[$pin getInst] getMaster] isSequential]} {
      lappend arrivals [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max]
    }
  }
  list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# A spare flip-flop becomes a register ahead of its nearest scan flip-flop on a free leaf, in that
# flip-flop's chain and on its leaf, so that both scan hops stay within one leaf.
proc spare_register {near name d_net} {
  lassign [center $near] x y
  set flop [take_spare sdf $x $y]
  set output [new_net $name]
  join_pin $flop QN $output
  join_pin $flop D $d_net
  set next [chain_neighbour $flop]
  note "  ahead of [$next getName] in its chain"
  set leaf [pin_net $next CLK]
  if {![dict exists $::leaf_before [$leaf getName]]} {
    dict set ::leaf_before [$leaf getName] [leaf_arrivals $leaf]
  }
  join_pin $flop CLK $leaf
  join_pin $flop SE [pin_net $next SE]
  join_pin $flop SI [pin_net $next SI]
  join_pin $next SI $output
  return [list $flop $output]
}

read_spef -corner slow $::env(BASE_RESULTS)/final.spef
read_spef -corner fast $::env(BASE_RESULTS)/final.spef
set start_setup [sta::worst_slack_cmd max]
set start_hold [sta::worst_slack_cmd min]

global_route -start_incremental

# ITER: max_iter_m1[3] resets to 1
# Its D was cfg_wdata[3] AND the core's run state, shared with three registers that keep reset
# value 0. It now takes NAND(~cfg_wdata[3], run), which is cfg_wdata[3] OR reset.
note "ITER reset value 0x020F: u_cfg.max_iter_m1\[3\]"
set iteration_bit [register {u_cfg.max_iter_m1[3]}]
set old_d [pin_net $iteration_bit D]
set gate [driver $old_d]
if {![string match AND2* [[$gate getMaster] getName]]} {
  eco_error "u_cfg.max_iter_m1\[3\] D is driven by [[$gate getMaster] getName], not an AND2"
}
set write_low [pin_net [register {u_apb.cfg_wdata[3]}] QN]
set run ""
foreach pin {A B} {
  set net [pin_net $gate $pin]
  set source [driver $net]
  if {$source ne "NULL" && [regexp {^INV} [[$source getMaster] getName]] && [pin_net $source A] eq $write_low} {
    set run [pin_net $gate [expr {$pin eq "A" ? "B" : "A"}]]
  }
}
if {$run eq ""} {
  eco_error "neither input of [$gate getName] is the inverse of u_apb.cfg_wdata\[3\]"
}
set iteration_d [new_net eco_iter_max3_d]
spare_gate nand2 $iteration_bit [list Y $iteration_d] [list A $write_low B $run]
join_pin $iteration_bit D $iteration_d

# loader: a long-frame bit for each page, written from dropping when the page closes
note "long-frame bits: u_loader.page_long\[1:0\]"
set close_low [pin_net [register {u_loader.close_valid}] QN]
set page_low [pin_net [register {u_loader.write_page}] QN]
set dropping_low [pin_net [register {u_loader.dropping}] QN]
set head_low [pin_net [register {u_loader.head_page}] QN]
set error0 [register {u_loader.page_error[0]}]
set error1 [register {u_loader.page_error[1]}]
set close [complement $close_low $error0 eco_close_valid]
set page [complement $page_low $error0 eco_write_page]

set load0_low [new_net eco_page_long0_load_n]
set load0 [new_net eco_page_long0_load]
set load1_low [new_net eco_page_long1_load_n]
set load1 [new_net eco_page_long1_load]
spare_gate nand2 $error0 [list Y $load0_low] [list A $close B $page_low]
spare_gate nor2 $error0 [list Y $load0] [list A $close_low B $page]
spare_gate nand2 $error1 [list Y $load1_low] [list A $close B $page]
spare_gate nor2 $error1 [list Y $load1] [list A $close_low B $page_low]

set long0_d [new_net eco_page_long0_d]
set long1_d [new_net eco_page_long1_d]
lassign [spare_register $error0 eco_page_long0_n $long0_d] long0 long0_low
lassign [spare_register $error1 eco_page_long1_n $long1_d] long1 long1_low
# D = load ? dropping : page_long, with QN fed back: OAI22 and AOI22 each give the mux from the
# complements at hand
spare_gate oai22 $long0 [list Y $long0_d] [list A1 $load0_low A2 $dropping_low B1 $load0 B2 $long0_low]
spare_gate aoi22 $long1 [list Y $long1_d] [list A1 $load1 A2 $dropping_low B1 $load1_low B2 $long1_low]

# frame_long = page_long[head_page]
set head [complement $head_low [register {u_loader.head_page}] eco_head_page]
set frame_long_near [new_net eco_frame_long_near]
set select [spare_gate aoi22 [register {u_loader.head_page}] [list Y $frame_long_near] \
  [list A1 $head A2 $long1_low B1 $head_low B2 $long0_low]]

# The AOI22's weak output drove the wire to the control unit past the slew limit at SS, so a spare
# buffer beside it drives that wire.
set frame_long [new_net eco_frame_long]
spare_gate buf $select [list Y $frame_long] [list A $frame_long_near]

# record: weight bit 0 of a framing record is frame_long
# rec_weight[0] loads behind its clock gate on a stop or a skipped frame. Its D was the syndrome
# weight's bit 0 AND the stop, and now also takes frame_long when there is no stop. The AO32 has
# its inputs doubled to serve as an AO21.
note "framing record bit 16: u_ctrl.rec_weight\[0\]"
set weight_bit [register {u_ctrl.rec_weight[0]}]
set old_d [pin_net $weight_bit D]
set gate [driver $old_d]
if {![string match AND2* [[$gate getMaster] getName]]} {
  eco_error "u_ctrl.rec_weight\[0\] D is driven by [[$gate getMaster] getName], not an AND2"
}
set weight_low [pin_net [register {u_count.weight[0]}] QN]
set stop ""
foreach pin {A B} {
  set net [pin_net $gate $pin]
  set source [driver $net]
  if {$source ne "NULL" && [regexp {^INV} [[$source getMaster] getName]] && [pin_net $source A] eq $weight_low} {
    set stop [pin_net $gate [expr {$pin eq "A" ? "B" : "A"}]]
  }
}
if {$stop eq ""} {
  eco_error "neither input of [$gate getName] is the inverse of u_count.weight\[0\]"
}
set no_stop [complement $stop $weight_bit eco_no_stop]
set weight_d [new_net eco_rec_weight0_d]
spare_gate ao32 $weight_bit [list Y $weight_d] [list A1 $no_stop A2 $frame_long A3 $frame_long B1 $old_d B2 $old_d]
join_pin $weight_bit D $weight_d

# reroute the touched nets
note "[dict size $used] spare cells used, [dict size $touched] nets touched"
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt

# timing on the extracted layout
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef
note [format "%d slew and %d capacitance violations after" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
note [format "setup %.1f ps before, %.1f ps after; hold %.1f ps before, %.1f ps after" \
  [expr {$start_setup * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {$start_hold * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
dict for {name before} $leaf_before {
  lassign $before count early late
  lassign [leaf_arrivals [$block findNet $name]] count_after early_after late_after
  note [format "leaf %s at SS: %d flip-flops from %.1f to %.1f ps before, %d from %.1f to %.1f ps after" \
    $name $count $early $late $count_after $early_after $late_after]
}
note "slack at the changed registers' D pins, setup and hold"
foreach flop [list $iteration_bit $long0 $long1 $weight_bit] {
  set pin [get_pins [$flop getName]/D]
  note [format "  %-40s %8.1f ps %8.1f ps" [$flop getName] [get_property $pin slack_max] [get_property $pin slack_min]]
}
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
close $report

# final views
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
check_placement
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $physical $results/final.v
write_sdc $results/final.sdc
