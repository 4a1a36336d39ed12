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

# design, with the macros of the layout's design description
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $::env(DESIGN_NAME) {*}$defines {*}$sources

# The units stay apart as modules for the counts, but logic is optimised across them.
set_keep_hierarchy -all -across

# sign-off pairs registers with the RTL, so none is dropped or joined as constant or equal
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates on every enabled register group of 8 bits or more
# Synchronizers, the core reset register, the squash register and the valid bits must see every
# edge, so they keep their enables as logic. Synthesis times a gate of up to -max_bits flip-flops as
# driving them without a tree, and an ICGx1 still gives a usable edge to 16 at the slow corner.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -max_bits 16 -except {
  u_rst_sync u_apb_rst_sync u_core_rst_apb_sync u_apb/u_req_sync u_apb/u_ack_sync
  core_reset_n u_ctrl/squash *_valid
}

synthesize -stages $out/stages
write_hints $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells_by_unit.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate > $out/synth_estimate.txt
write_netlist -flat -paths $out/1_synth.v
