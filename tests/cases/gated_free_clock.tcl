# A fault that the gated share check must report, made on a copy of the database in memory: every
# flip-flop of the syndrome register file leaves its row's clock gate for the free clock port.
set block [ord::get_db_block]
set free [[$block findBTerm clk] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {[string match u_synd.* [$inst getName]] && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $free
    incr moved
  }
}
puts "fault: $moved register file flip-flops moved onto the free clock"
