# worst setup and hold slack at every port but the clocks', one line a port
proc write_port_slacks {path} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap pin [get_property $clock sources] { get_full_name $pin }]
  }
  set table [open $path w]
  puts $table "port\tsetup_ps\thold_ps"
  foreach port [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]] {
    if {$port in $clock_ports} {
      continue
    }
    set object [get_ports $port]
    puts $table [format "%s\t%s\t%s" $port [get_property $object slack_max] [get_property $object slack_min]]
  }
  close $table
}
