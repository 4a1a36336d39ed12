# A fault that the cloning hook must hold back rather than clone, made on a copy of the database in
# memory: the loads of the core reset's distribution register and its clones move to the second
# stage of the reset synchronizer, which then drives some two hundred loads itself.
set block [ord::get_db_block]
set stage [[[$block findInst u_rst_sync.q\$_DFF_P_] findITerm QN] getNet]
foreach inst [$block getInsts] {
  if {![string match core_reset_n* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  foreach pin [[[$inst findITerm QN] getNet] getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "SI"} {
      $pin disconnect
      $pin connect $stage
    }
  }
}
