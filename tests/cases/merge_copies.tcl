# A fault that the fanout check must report and the cloning hook must undo, made on a copy of the
# database in memory: the sixteen copies u_ctrl.fwd_low_shift[0] to [15] of one shift bit are merged
# into the first, which takes over the loads of the other fifteen. The others keep only their scan
# chain successor, so the function and the chains stay as they were.
set block [ord::get_db_block]
set keep [[[$block findInst {u_ctrl.fwd_low_shift[0]$_DFFE_PP_}] findITerm QN] getNet]
for {set copy 1} {$copy < 16} {incr copy} {
  set net [[[$block findInst "u_ctrl.fwd_low_shift\[$copy\]\$_DFFE_PP_"] findITerm QN] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "SI"} {
      $pin disconnect
      $pin connect $keep
    }
  }
}
