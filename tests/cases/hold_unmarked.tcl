# A fault that the hold buffer count must find, made on a copy of a database with a clock tree in
# memory: every hold buffer of the repair is renamed, so that none carries the repair's name.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
    $inst rename "delay$number"
    incr renamed
  }
}
puts "hold_unmarked: $renamed hold buffers renamed"
