# A fault that the SRAM pin check must report, made on a copy of the database in memory: the write
# enable of u_flag1 loses its net, so that no path reaches the pin and its timing cannot be measured.
[[[ord::get_db_block] findInst u_flag1.u_macro] findITerm we_in] disconnect
