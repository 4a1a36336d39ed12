# memory clocks from the ladder at the clk port
# The gate and the buffer of each macro take about 55 ps at SS, and the shared hook's free branches
# land no feed early enough for that, so each gate is fed from the chain of buffers at the clk port
# that the compact derivative uses, through its feed rounds and the shared hook.

# register tree behind the clk port
# On the ladder's first rung the macros came out 46 to 71 ps ahead of the registers at FF, since
# the gate and each macro's buffer take about 55 ps at SS beyond the feed. The register tree is
# therefore fed through a chain of PARITY_ROOT_DELAY buffers at the port, which only the macros'
# ladder stands before. Port budgets count from the registers' mean arrival, so they keep their
# time. The chain stays free of dont_touch, so that the regroup walks through it to the leaves.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set roots [lmap pin [$port_net getITerms] { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
set root_box [[[lindex [$port_net getITerms] 0] getInst] getBBox]
set root_location [list [expr {[$root_box xMin] / double([$block getDbUnitsPerMicron])}] \
  [expr {[$root_box yMin] / double([$block getDbUnitsPerMicron])}]]
set root_delay {}
for {set stage 0} {$stage < $::env(PARITY_ROOT_DELAY)} {incr stage} {
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $roots -location $root_location \
    -buffer_name clk_root_delay -net_name clk_root_delay]
  lappend root_delay $buffer
  set roots [get_pins [get_full_name $buffer]/A]
}
puts "memory clocks: [llength $root_delay] buffers ahead of the register tree"

source [file join [file dirname [info script]] compact_cts.tcl]

# every macro, not only the one that each feed aimed at, stands 65 ps ahead at FF
estimate_parasitics -placement
set registers_fast [mean_clock_arrival clk fast]
set late {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  with_output_to_variable text { report_arrival -scene fast -digits 3 [get_pins [$inst getName]/clk] }
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late_edge
  set ahead [expr {$registers_fast - ($early + $late_edge) / 2.0}]
  puts [format "memory clocks: %s %.1f ps ahead of the registers at fast" [$inst getName] $ahead]
  if {$ahead < 65.0} {
    lappend late [format "%s %.1f ps" [$inst getName] $ahead]
  }
}
if {[llength $late]} {
  error "memory clocks less than 65 ps ahead of the registers at fast: [join $late {, }]"
}
