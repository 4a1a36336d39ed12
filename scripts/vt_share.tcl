read_db $::env(CHECK_DB)
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}
set block [ord::get_db_block]
set limit 25.0

# standard cells by threshold flavour; macros, taps, fill and decap are not counted
set flavours {SL SLVT L LVT R RVT SRAM SRAM}
set cells {SLVT 0 LVT 0 RVT 0 SRAM 0}
set area {SLVT 0 LVT 0 RVT 0 SRAM 0}
set skipped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr skipped macro
    continue
  }
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr skipped [string tolower [lindex [split [$master getType] _] end]]
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix] || ![dict exists $flavours $suffix]} {
    puts "vt_share: cannot tell the flavour of [$inst getName] ($name)"
    exit 1
  }
  set flavour [dict get $flavours $suffix]
  dict incr cells $flavour
  dict incr area $flavour [expr {[$master getWidth] * [$master getHeight]}]
}
set total [tcl::mathop::+ {*}[dict values $cells]]
if {!$total} {
  puts "vt_share: no standard cell in $::env(CHECK_DB)"
  exit 1
}
set total_area [expr {double([tcl::mathop::+ {*}[dict values $area]])}]

set lines {}
lappend lines "database $::env(CHECK_DB)"
lappend lines "counted: every standard cell with logic; not counted: [join [lmap {kind count} $skipped { format "%d %s" $count $kind }] {, }]"
lappend lines ""
lappend lines [format "%-6s %8s %8s %8s" flavour cells "% cells" "% area"]
foreach flavour {SLVT LVT RVT SRAM} {
  set count [dict get $cells $flavour]
  lappend lines [format "%-6s %8d %8.2f %8.2f" $flavour $count [expr {100.0 * $count / $total}] \
    [expr {100.0 * [dict get $area $flavour] / $total_area}]]
}
lappend lines [format "%-6s %8d" total $total]
set share [expr {100.0 * [dict get $cells SLVT] / $total}]
lappend lines ""
lappend lines [format "SLVT share %.2f%% of cells, limit %.0f%%" $share $limit]
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$share > $limit} {
  puts "vt_share: failed"
  exit 1
}
puts "vt_share: passed"
