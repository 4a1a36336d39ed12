source [file join [file dirname [info script]] macro_row.tcl]

lassign [macro_row] placed openings
foreach macro $placed {
  lassign $macro unit inst orient x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  puts [format "macro %-9s %-20s %s at (%.3f, %.3f)" $unit [$inst getName] $orient $x $y]
}
foreach opening $openings {
  puts [format "channel %.3f to %.3f um, %.2f um wide" {*}$opening [expr {[lindex $opening 1] - [lindex $opening 0]}]]
}
