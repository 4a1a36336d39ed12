# A fault that the gated share check must report, made on a copy of the database in memory: the first
# stage of the reset synchronizer takes its clock from the first row gate of the register file.
set block [ord::get_db_block]
set stage [$block findInst {u_rst_sync.meta$_DFF_P_}]
set gate [$block findInst {u_synd.g_bank[0].g_row[0].u_gate.u_icg}]
set clock [$stage findITerm CLK]
$clock disconnect
$clock connect [[$gate findITerm GCLK] getNet]
puts "fault: [$stage getName] is clocked by [$gate getName]"
