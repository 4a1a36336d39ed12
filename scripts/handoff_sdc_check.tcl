# read a plain hand-off SDC in a bare timer, on the routed netlist or on the timing model
source [file join [file dirname [info script]] port_slacks.tcl]

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}

# Any message while reading, such as a name that matches nothing, fails the check. The capture
# runs its body in a scope of its own and keeps an error to itself, hence the global names.
with_output_to_variable messages {
  set ::failed [catch { read_sdc $::env(PLAIN_SDC) } ::error]
}
if {$::failed} {
  puts "sdc check: $::env(PLAIN_SDC) does not read: $::error"
  exit 1
}
if {[string trim $messages] ne ""} {
  puts $messages
  puts "sdc check: $::env(PLAIN_SDC) reads with messages"
  exit 1
}
write_port_slacks $::env(SLACKS)
puts "sdc check: $::env(PLAIN_SDC) reads cleanly on $::env(TOP)"
