# A fault that the gate enable check must report, made on a copy of the placed database in memory:
# every macro is taken off its clock gate and joined to the clk port's net, so that the check finds
# no SRAM gate whose enable it could judge.
set block [ord::get_db_block]
set clk [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $clk
  }
}
puts "fault: every macro is clocked from clk, past its gate"
