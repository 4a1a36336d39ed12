name,figure,value
ldpc_dec,bench_codeword_cycles,1034
ldpc_dec,bench_sustained_end_ns,29883
ldpc_dec,bench_sustained_start_ns,20577
ldpc_dec,cell_area_um2,8251.04
ldpc_dec,core_area_um2,28567.8
ldpc_dec,die_area_um2,29677.2
ldpc_dec,excepted_endpoints,332
ldpc_dec,exceptions,14
ldpc_dec,hold_slack_ns,0.006723
ldpc_dec,max_delays_ns,1
ldpc_dec,period_ns,1
ldpc_dec,power_mw,60.9702
ldpc_dec,setup_slack_ns,0.138009
ldpc_dec,synth_cells,42182
ldpc_dec,timed_endpoints,50266
ldpc_dec,wire_length_um,372849
