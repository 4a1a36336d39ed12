# memory clocks from the ladder at the clk port
# Each memory's gate and its macros' buffers take about 55 ps at SS, and the shared hook's free
# branches land no feed early enough for that, so each gate is fed from the chain of buffers at the
# clk port that the compact derivative uses, through its feed rounds and the shared hook. The gates
# stand at the macro blocks' tier boundary, so the chain stands there too, two rows below the top
# tier's lower edge, which takes about 40 um of wire off every feed.
set block [ord::get_db_block]
set top_tier [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [continue]}
}]]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set ::sram_ladder_y [expr {$top_tier - 2 * $row_height}]

# register tree behind the clk port
# With the error registers the registers' tree came out 4 ps earlier against the far macros, which
# stood on the ladder's first rung 55.2 ps ahead at FF (run flow-48). The register tree is therefore
# fed through PARITY_ROOT_DELAY buffers at the port, which only the ladder stands before. Each
# adds about 6 ps at FF and some 55 to 110 hold buffers (run flow-47). Port budgets count from the
# registers' mean arrival, so they keep their time. The chain stays free of dont_touch, so that the
# regroup walks through it to the leaves.
set port_net [[$block findBTerm clk] getNet]
set roots [lmap pin [$port_net getITerms] { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
set root_box [[[lindex [$port_net getITerms] 0] getInst] getBBox]
set root_location [list [expr {[$root_box xMin] / double([$block getDbUnitsPerMicron])}] \
  [expr {[$root_box yMin] / double([$block getDbUnitsPerMicron])}]]
for {set stage 0} {$stage < $::env(PARITY_ROOT_DELAY)} {incr stage} {
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $roots -location $root_location \
    -buffer_name clk_root_delay -net_name clk_root_delay]
  set roots [get_pins [get_full_name $buffer]/A]
}

# The estimate prices the 20 um of clock wire across a block to its far column at M5 and read those
# macros 6 to 9 ps later at FF than the routed layout's clock report (run flow-47), so the stage
# stops below SRAM_CLOCK_STOP, and the clock report holds the routed layout to 60 ps.
set ::sram_clock_stop $::env(SRAM_CLOCK_STOP)
source [file join [file dirname [info script]] compact_cts.tcl]

# every macro, not only the one that each feed aimed at
estimate_parasitics -placement
set registers_fast [mean_clock_arrival clk fast]
set late {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  with_output_to_variable text { report_arrival -scene fast -digits 3 [get_pins [$inst getName]/clk] }
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late_edge
  set ahead [expr {$registers_fast - ($early + $late_edge) / 2.0}]
  puts [format "memory clocks: %s %.1f ps ahead of the registers at fast" [$inst getName] $ahead]
  if {$ahead < $::sram_clock_stop} {
    lappend late [format "%s %.1f ps" [$inst getName] $ahead]
  }
}
if {[llength $late]} {
  error "memory clocks below $::sram_clock_stop ps ahead of the registers at fast: [join $late {, }]"
}
