# plain constraints of one mode at one corner, for a top level without the sign-off helper
source [file join [file dirname [info script]] port_slacks.tcl]

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design ldpc_dec
read_spef $::env(SPEF)

# the budgets are placed against the routed clock tree, as in sign-off
set ::clock_tree_built 1
source $::env(MODE_SDC)
write_port_slacks $::env(SLACKS)

set dump $::env(WORK_DIR)/[file rootname [file tail $::env(PLAIN_SDC)]]_dump.sdc
write_sdc -digits 3 -no_timestamp $dump
set file [open $dump]
set text [string map [list "\\\n" ""] [read $file]]
close $file

# A budget counts from the clock arrival at a reference register, early for -min and late for
# -max inputs. On outputs the timer credits the reference register's own early to late spread, so
# there the late arrival stands for -max and the early one for -min.
proc resolve {command value options pin} {
  if {"-clock_fall" in $options} {
    error "plain sdc: $command with -clock_fall against $pin"
  }
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  set sides [lsearch -all -inline -regexp $options {^-(min|max)$}]
  if {![llength $sides]} {
    set sides {-min -max}
  }
  set rest [lsearch -all -inline -not -regexp $options {^-(min|max|add_delay)$}]
  set lines {}
  foreach side $sides {
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    lappend lines [join [list $command [format %.3f $delay] {*}$rest $side -add_delay]]
  }
  return $lines
}

# each command of the dump under its kind, with the ports that share it
set order {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis
  set_driving_cell set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_clock_groups}
set per_port {set_case_analysis set_driving_cell set_input_transition set_load set_input_delay set_output_delay}
set entries {}
set dropped 0
foreach line [split $text \n] {
  set line [regsub -all { +} [string trim $line] " "]
  if {$line eq "" || [string match #* $line] || $line eq "current_design ldpc_dec"} {
    continue
  }
  set command [lindex [split $line] 0]
  if {$command ni $order} {
    error "plain sdc: no rule for $line"
  }
  if {[regexp {^(\S+) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] \[get_ports \{([^\}]*)\}\]$} \
         $line -> command value options pin port]} {
    foreach head [resolve $command $value [split $options] $pin] {
      dict lappend entries [list $command $head] $port
    }
  } elseif {[regexp {get_(lib_cells|cells|pins|nets)} $line]} {
    if {$command ne "set_timing_derate"} {
      error "plain sdc: this constraint names the inside of the block: $line"
    }
    incr dropped
  } elseif {$command in $per_port && [regexp {^(.*) \[get_ports \{([^\}]*)\}\]$} $line -> head port]} {
    dict lappend entries [list $command $head] $port
  } else {
    dict lappend entries [list $command $line]
  }
}

# a whole bus is written as its wildcard
set widths {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict incr widths $bus
  }
}
proc port_list {ports widths} {
  set counts {}
  foreach port $ports {
    if {[regexp {^(.*)\[\d+\]$} $port -> bus]} {
      dict incr counts $bus
    }
  }
  set names {}
  foreach port $ports {
    if {[regexp {^(.*)\[\d+\]$} $port -> bus] && [dict get $counts $bus] == [dict get $widths $bus]} {
      lappend names "$bus\[*\]"
    } else {
      lappend names $port
    }
  }
  return [lsort -unique -dictionary $names]
}

set out [open $::env(PLAIN_SDC) w]
puts $out "# $::env(VIEW_NAME), mode $::env(MODE), corner [string toupper $::env(CORNER)], written by make handoff"
puts $out "# Port delays count from the ideal clock edge at the block's clock pins and hold the block's"
puts $out "# clock insertion at this corner, so they pair with the timing model of the same corner."
if {$dropped} {
  puts $out "# The SRAM derates of the block's own constraints act only inside the block and are left out."
}
foreach kind $order {
  dict for {key ports} $entries {
    lassign $key command head
    if {$command ne $kind} {
      continue
    }
    if {[llength $ports]} {
      puts $out "$head \[get_ports {[port_list [lsort -unique $ports] $widths]}\]"
    } else {
      puts $out $head
    }
  }
}
close $out
puts "plain sdc: $::env(PLAIN_SDC), $dropped derates on inner cells left out"
