# memory clock gates beside their macro blocks
# Each memory's gate clocks all of its macros, whose clock pins meet at the block's tier boundary on
# both outer edges of the block. Four clock pins take 100 fF, on which a gate alone gives far more
# than the 60 ps of clock slew allowed at the typical corner, and a net over one column of macros
# gave 120 ps at SS. The gate therefore drives a BUFx12f for each macro, and it is sized to an
# ICGx8DC, about 10 ps faster at SS than an ICGx5 on those four inputs.
# Gate and buffers are placed before global placement and held FIRM on the block's channel side,
# level with the clock pins, so that the placer draws the enable register to them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int($::env(MACRO_HALO) * $dbu)}]

# The hook is sourced inside a procedure, so what the procedures below share is global.
set ::sram_search [expr {int(12 * $dbu)}]

# macros by the gate on their clk pins
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "parity gates: [$inst getName] has no clock gate on its clk pin"
  }
  dict lappend gates [[$driver getInst] getName] $inst
}

# instances that a gate or buffer must not overlap
set ::sram_obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend ::sram_obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc free_site {x0 y0 x1 y1} {
  foreach box $::sram_obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# the free site nearest to a point, within the search distance
proc nearest_site {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {abs([$box yCenter] - $y) > $::sram_search || [$box xMax] < $x - $::sram_search || [$box xMin] > $x + $::sram_search} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set first [expr {max([$box xMin], $x - $::sram_search)}]
    set last [expr {min([$box xMax] - $width, $x + $::sram_search)}]
    for {set left [expr {$origin + (($first - $origin + $site - 1) / $site) * $site}]} {$left <= $last} {incr left $site} {
      set cost [expr {abs($left + $width / 2 - $x) + abs([$box yCenter] - $y)}]
      if {($best eq "" || $cost < [lindex $best 0]) &&
          [free_site $left [$box yMin] [expr {$left + $width}] [expr {[$box yMin] + $height}]]} {
        set best [list $cost $left [$box yMin] [$row getOrient]]
      }
    }
  }
  return $best
}

proc hold_at {inst x y} {
  set spot [nearest_site $inst $x $y]
  if {$spot eq ""} {
    error "parity gates: no free site for [$inst getName] within 12 um of its aim"
  }
  lassign $spot cost left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  lappend ::sram_obstacles [list $left $bottom [expr {$left + [[$inst getMaster] getWidth]}] \
    [expr {$bottom + [[$inst getMaster] getHeight]}]]
}

dict for {gate_name macros} $gates {
  replace_cell [get_cells $gate_name] ICGx8DC_ASAP7_75t_L
  set gate [$block findInst $gate_name]

  # the block's channel side, the one with rows beside it
  set pin_y 0
  foreach macro $macros {
    incr pin_y [[[$macro findITerm clk] getBBox] yCenter]
  }
  set pin_y [expr {$pin_y / [llength $macros]}]
  set west [tcl::mathfunc::min {*}[lmap macro $macros { [$macro getBBox] xMin }]]
  set east [tcl::mathfunc::max {*}[lmap macro $macros { [$macro getBBox] xMax }]]
  set spot {}
  foreach x [list [expr {$west - $halo}] [expr {$east + $halo}]] {
    set candidate [nearest_site $gate $x $pin_y]
    if {$candidate ne "" && ($spot eq "" || [lindex $candidate 0] < [lindex $spot 0])} {
      set spot [concat $candidate $x]
    }
  }
  if {$spot eq ""} {
    error "parity gates: no rows beside the macros of $gate_name"
  }
  set side_x [lindex $spot 4]
  hold_at $gate $side_x $pin_y

  foreach macro $macros {
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$macro getName]/clk] \
      -buffer_name sram_clock_macro -net_name sram_clock_macro]
    hold_at [$block findInst [get_full_name $buffer]] $side_x [[[$macro findITerm clk] getBBox] yCenter]
  }
  set box [$gate getBBox]
  puts [format "parity gates: %s at (%.3f, %.3f), a buffer for each of its %d macros" $gate_name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [llength $macros]]
}
puts "parity gates: [dict size $gates] gates held beside their macro blocks"
