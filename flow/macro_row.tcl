# macro row along the north edge of the core
# Pairs stand west to east with their pin edges facing across a channel, so the west macro of each
# pair is mirrored (the kit's SRAM pins are all on its left edge). Neighbouring pairs stand back to
# back and the row is flush with the west, north and east edges of the core, which leaves no short
# rows at its ends and gives the channels all of the spare width.
proc macro_row {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set core_top [expr {[$core yMax] / double($dbu)}]
  set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

  set pairs {{u_page0 u_page1} {u_flag0 u_flag1} {u_outbuf u_table}}
  set macros {}
  set total 0.0
  foreach pair $pairs {
    foreach unit $pair {
      set found {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${unit}\[./\]" [$inst getName]]} {
          lappend found $inst
        }
      }
      if {[llength $found] != 1} {
        error "macro row: expected one macro under $unit, found [llength $found]"
      }
      set master [[lindex $found 0] getMaster]
      set width [expr {[$master getWidth] / double($dbu)}]
      set total [expr {$total + $width}]
      lappend macros [list $unit [lindex $found 0] $width [expr {[$master getHeight] / double($dbu)}]]
    }
  }

  set channel [expr {floor(($core_right - $core_left - $total) / 3 / $site_width) * $site_width}]
  if {$channel < $::env(MACRO_CHANNEL_MIN)} {
    error [format "macro row: channels of %.2f um, under the %s um needed" $channel $::env(MACRO_CHANNEL_MIN)]
  }

  set placed {}
  set openings {}
  set x $core_left
  foreach {west east} $macros {
    lassign $west unit inst width height
    lappend placed [list $unit $inst MY $x [expr {$core_top - $height}] $width $height]
    set x [expr {$x + $width}]
    set opening [list $x [expr {$x + $channel}]]
    set x [expr {$x + $channel}]
    lassign $east unit inst width height
    if {$unit eq [lindex $macros end 0]} {
      set x [expr {$core_right - $width}]
      lset opening 1 $x
    }
    lappend openings $opening
    lappend placed [list $unit $inst R0 $x [expr {$core_top - $height}] $width $height]
    set x [expr {$x + $width}]
  }
  return [list $placed $openings]
}
