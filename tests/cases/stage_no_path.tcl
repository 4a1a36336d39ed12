# A fault that leaves stage L2 without a path, made on a copy of the database in memory: every
# u_flip.l2_* flip-flop loses the net on its D pin.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_flip.l2_* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    [$inst findITerm D] disconnect
  }
}
