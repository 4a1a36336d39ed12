# SRAM clocks off the tree
# The tree builder would give the macros a tree of their own. Their clock pins are taken off clk
# while the tree is built and joined to it afterwards at an earlier point (cts_repair.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "sram clocks: [llength $::sram_clock_pins] macro clock pins taken off the tree"
