# A fault that the gated share check must report, made on a copy of the placed database in memory:
# every macro of u_page0 is taken off its clock gate and joined to the clk port's net, so that the
# gate is left clocking nothing.
set block [ord::get_db_block]
set clk [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [string match u_page0.* [$inst getName]]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $clk
    puts "fault: [$inst getName] is clocked from clk, past its gate"
  }
}
