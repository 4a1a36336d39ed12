# arguments: the output folder, then the sources
set out [lindex $argv 0]
set sources [lrange $argv 1 end]

# libraries, slow corner; macros last, since the first library sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $::env(SYNTH_THREADS)

# design
read_rtl -top $::env(DESIGN_NAME) {*}$sources

# The units stay apart as modules for the counts, but logic is optimised across them.
set_keep_hierarchy -all -across

# sign-off pairs registers with the RTL, so none is dropped or joined as constant or equal
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells_by_unit.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate > $out/synth_estimate.txt
write_netlist -flat -paths $out/1_synth.v
