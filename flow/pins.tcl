source [file join [file dirname [info script]] macro_row.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits [format {%s[%d]} $name $bit]
  }
  return $bits
}

# evenly spread pins, on whole tracks, from left to right
proc place_row {pins left right y pitch_max} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $::env(PIN_LAYER)]
  set track [expr {[$layer getPitch] / double([$block getDbUnitsPerMicron])}]
  set count [llength $pins]
  set pitch [expr {min($pitch_max, floor(($right - $left) / max($count, 1) / $track) * $track)}]
  if {$pitch < 2 * $track} {
    error [format "pins: %d pins do not fit between %.2f and %.2f um" $count $left $right]
  }
  set x [expr {($left + $right - ($count - 1) * $pitch) / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $::env(PIN_LAYER) -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# south edge
# The order is that of the channel data path's interface, west to east: read stream, corrected
# data, status. The pins spread over the whole edge.
set south [list s_axis_tvalid s_axis_tlast s_axis_tready {*}[bus s_axis_tdata 128] \
  m_axis_tvalid m_axis_tlast m_axis_tready {*}[bus m_axis_tdata 128] \
  sts_valid sts_ready {*}[bus sts_data 64]]
place_row $south [expr {$core_left + 0.5}] [expr {$core_right - 0.5}] $die_bottom 1.0

# north edge, in the channels of the macro row
# APB and its clock and reset sit above the output buffer and table pair, the core clock, reset
# and scan enable in the middle channel. Each of the 16 core scan chains covers a strip of the
# core from west to east (the stitching step deals them out the same way), so its pins go to the
# channel nearest its strip. The APB chain's pins stand with the APB bus.
lassign [macro_row] placed openings
set channel_pins [lrepeat [llength $openings] {}]
lset channel_pins 1 [list clk rst_n scan_en]
lset channel_pins 2 [list apb_clk apb_rst_n apb_psel apb_penable apb_pwrite {*}[bus apb_paddr 12] \
  {*}[bus apb_pwdata 32] apb_pready apb_pslverr {*}[bus apb_prdata 32] scan_in\[16\] scan_out\[16\]]
set strip [expr {($core_right - $core_left) / 16}]
for {set chain 0} {$chain < 16} {incr chain} {
  set centre [expr {$core_left + ($chain + 0.5) * $strip}]
  set nearest 0
  for {set index 1} {$index < [llength $openings]} {incr index} {
    lassign [lindex $openings $index] left right
    lassign [lindex $openings $nearest] best_left best_right
    if {abs(($left + $right) / 2 - $centre) < abs(($best_left + $best_right) / 2 - $centre)} {
      set nearest $index
    }
  }
  lset channel_pins $nearest [concat [lindex $channel_pins $nearest] [list scan_in\[$chain\] scan_out\[$chain\]]]
}
foreach opening $openings pins $channel_pins {
  lassign $opening left right
  place_row $pins [expr {$left + $::env(MACRO_HALO)}] [expr {$right - $::env(MACRO_HALO)}] $die_top 0.192
}

# every port must have found a place
set placed_pins [concat $south {*}$channel_pins]
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed_pins} {
    error "pins: port [get_full_name $port] has no place"
  }
}
if {[llength $placed_pins] != [llength [get_ports *]]} {
  error "pins: [llength $placed_pins] pins placed for [llength [get_ports *]] ports"
}
