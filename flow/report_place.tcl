# placed design at the slow corner
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

report_tns > $reports/place_timing.txt
report_worst_slack -max >> $reports/place_timing.txt
report_worst_slack -min >> $reports/place_timing.txt
foreach group {clk apb_clk} {
  report_checks -path_delay max -path_group $group -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout input} -digits 1 >> $reports/place_timing.txt
}
report_checks -path_delay max -path_group {path delay} -digits 1 >> $reports/place_timing.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $reports/place_timing.txt

# syndrome loop, stage by stage
set rows {}
set stages {l1 {} l2 {} l3 {}}
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {[string match u_synd.* $name]} {
    lappend rows $cell
  }
  foreach stage {l1 l2 l3} {
    if {[string match u_flip.${stage}_* $name]} {
      dict lappend stages $stage $cell
    }
  }
}
set paths [open $reports/place_loop_paths.txt w]
set found {}
foreach {stage from to} [list L1 $rows [dict get $stages l1] L2 [dict get $stages l1] [dict get $stages l2] \
  L3 [dict get $stages l2] [dict get $stages l3] L4 [dict get $stages l3] $rows] \
  {from_name to_name} {{u_synd rows} u_flip.l1_* u_flip.l1_* u_flip.l2_* u_flip.l2_* u_flip.l3_* u_flip.l3_* {u_synd rows}} {
  set path [lindex [find_timing_paths -from $from -to $to -path_delay max] 0]
  lappend found [list $stage $from_name $to_name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $paths $stage
  with_output_to_variable text { report_checks -from $from -to $to -fields {fanout cap slew} -digits 1 }
  puts $paths $text
}
close $paths

# each stage's slack above the loop's worst, which the specification holds within 150 ps
set worst [tcl::mathfunc::min {*}[lmap entry $found { lindex $entry 3 }]]
set table [open $reports/place_loop_stages.txt w]
puts $table [format "%-6s %-13s %-13s %9s %11s  %s" stage from to "slack ps" "above worst" "worst path"]
foreach entry $found {
  lassign $entry stage from_name to_name slack start end
  puts $table [format "%-6s %-13s %-13s %9.1f %11.1f  %s -> %s" $stage $from_name $to_name $slack \
    [expr {$slack - $worst}] $start $end]
}
close $table

report_design_area > $reports/place_area.txt
report_cell_usage >> $reports/place_area.txt

# congestion from a trial global route
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $reports/place_congestion.rpt -allow_congestion -verbose
