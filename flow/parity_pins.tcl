# pins of the full outline
# The derivative takes the place of ldpc_dec at the top level, so every pin stands at the edge,
# layer and position of release 1.3's pin order file.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edges [dict create south [expr {[$die yMin] / double($dbu)}] north [expr {[$die yMax] / double($dbu)}]]

set order [open [file join [file dirname [info script]] .. views ldpc_dec_pins.csv]]
gets $order
set placed_pins {}
while {[gets $order line] >= 0} {
  lassign [split $line ,] pin edge layer position
  if {![dict exists $edges $edge]} {
    error "pins: $pin is on the $edge edge of the full outline"
  }
  place_pin -pin_name $pin -layer $layer -location [list $position [dict get $edges $edge]] -force_to_die_boundary
  lappend placed_pins $pin
}
close $order

# every port must have found a place
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed_pins} {
    error "pins: port [get_full_name $port] has no place"
  }
}
if {[llength $placed_pins] != [llength [get_ports *]]} {
  error "pins: [llength $placed_pins] pins placed for [llength [get_ports *]] ports"
}
