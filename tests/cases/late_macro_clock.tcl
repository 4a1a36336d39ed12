# A fault that the clock report must find, made on a copy of a database with a clock tree in
# memory: the clock pin of a macro of u_page0 (FAULT_MACRO) leaves its early feed and joins the leaf
# net of a register of the loop control, so that it is clocked with the registers instead of ahead
# of them.
set block [ord::get_db_block]
set leaf [[[$block findInst u_ctrl.squash\$_DFF_P_] findITerm CLK] getNet]
set pin [[$block findInst $::env(FAULT_MACRO)] findITerm clk]
$pin disconnect
$pin connect $leaf
