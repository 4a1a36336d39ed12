# delay cells for hold repair alone
# The dont-use list bars HB1xp67 to HB4xp67 everywhere, since they are slow at SS. At FF an
# HB4xp67 gives about 30 ps for 1.4 times the area of a BUFx2, which gives 11 ps, so the stage's
# repair runs setup first, frees the delay cells for hold and bars them again. The tree hook sources
# this file, and so does the global route stage before its repair.
if {[info commands ::repair_timing_setup_hold] eq ""} {
  rename ::repair_timing_helper ::repair_timing_setup_hold
  proc ::repair_timing_helper {args} {
    set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    ::repair_timing_setup_hold -setup {*}$args
    unset_dont_use $delay_cells
    ::repair_timing_setup_hold -hold {*}$args
    set_dont_use $delay_cells
  }
}
