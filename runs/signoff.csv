name,figure,value
ldpc_dec,bench_codeword_cycles,1034
ldpc_dec,bench_idle_end_ns,26309
ldpc_dec,bench_idle_start_ns,17003
ldpc_dec,bench_sustained_end_ns,29883
ldpc_dec,bench_sustained_start_ns,20577
ldpc_dec,cell_area_um2,8049.34
ldpc_dec,core_area_um2,28567.8
ldpc_dec,die_area_um2,29677.2
ldpc_dec,excepted_endpoints,332
ldpc_dec,exceptions,14
ldpc_dec,hold_slack_ns,0.009628
ldpc_dec,max_delays_ns,1
ldpc_dec,period_ns,1
ldpc_dec,power_mw,61.9667
ldpc_dec,setup_slack_ns,0.168287
ldpc_dec,synth_cells,40493
ldpc_dec,timed_endpoints,51296
ldpc_dec,wire_length_um,412618
