source /opt/signoff/sdc.tcl

# The functional core period in ps: 1000 for the specification's targets, 800 for the 1.25 GHz
# grade. Each sign-off configuration sets CORE_PERIOD_PS for its modes, and the Makefile for the
# flow and the project's checks; there is no default, so that no reader times the wrong grade.
if {![info exists ::env(CORE_PERIOD_PS)]} { error "CORE_PERIOD_PS is not set" }
set core_period $::env(CORE_PERIOD_PS)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so their delays get 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# shift mode holds every scan flip-flop on its scan input and every clock gate open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {sts_data* sts_valid}]

set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# every port gets a quarter of the 10 ns shift period
set core_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready sts_ready}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast sts_data* sts_valid}]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

# core streams and status
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# apb
set_input_delay {*}$apb -max 2500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan chains; chain 16 runs on apb_clk
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_scan_in [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core -max 2500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 2500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 2500 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max 2500 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# clock domain crossings
# clk and apb_clk stay asynchronous in shift, and the chains never cross between them.
# The acknowledge and the read data held while it is high cross from clk. Bounding the wire to one
# core period keeps the held data ahead of its synchronized acknowledge.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# The request and the address and write data held while it is high cross from apb_clk. Bounding
# the wire to one core period keeps the held data ahead of its synchronized request.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# the clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# the clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# asynchronous resets
# Each reset gets its own domain's clock at the port, so that its paths are timed at all.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports apb_rst_n]
# rst_n and apb_rst_n are asynchronous and reach only two-flop synchronizers, so only their wire is bounded
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# an asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]
