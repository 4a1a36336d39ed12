# timing model of the routed block at one corner
# Each corner is written in a session of its own: with several corners loaded, the fast model takes
# the slow clock-to-output. The constraints lose their driving cells, which the model would
# otherwise count into every arc from a port.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final.odb
read_spef $::env(VIEW_SPEF)

set constraints [open $::env(VIEW_SDC)]
set text [read $constraints]
close $constraints
set stripped [open $::env(HANDOFF_DIR)/ldpc_dec_views_$::env(VIEW_CORNER).sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $stripped $line
  }
}
close $stripped

set ::clock_tree_built 1
source $::env(HANDOFF_DIR)/ldpc_dec_views_$::env(VIEW_CORNER).sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) -cell_name $::env(VIEW_NAME) \
  $::env(HANDOFF_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).lib
