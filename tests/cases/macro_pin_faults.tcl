# A fault that the SRAM pin check must report, made on a copy of the database in memory: the write
# enable of a macro of u_flag1 (FAULT_MACRO) loses its net, so that no path reaches the pin and its
# timing cannot be measured.
[[[ord::get_db_block] findInst $::env(FAULT_MACRO)] findITerm we_in] disconnect
