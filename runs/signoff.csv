name,figure,value
ldpc_dec,bench_codeword_cycles,1034
ldpc_dec,bench_idle_end_ns,26309
ldpc_dec,bench_idle_start_ns,17003
ldpc_dec,bench_sustained_end_ns,29883
ldpc_dec,bench_sustained_start_ns,20577
ldpc_dec,cell_area_um2,8076.27
ldpc_dec,core_area_um2,28567.8
ldpc_dec,die_area_um2,29677.2
ldpc_dec,excepted_endpoints,332
ldpc_dec,exceptions,14
ldpc_dec,hold_slack_ns,0.01197
ldpc_dec,max_delays_ns,1
ldpc_dec,period_ns,1
ldpc_dec,power_mw,56.3427
ldpc_dec,setup_slack_ns,0.254721
ldpc_dec,synth_cells,40696
ldpc_dec,timed_endpoints,50246
ldpc_dec,wire_length_um,397235
ldpc_dec_1g25,bench_codeword_cycles,1034
ldpc_dec_1g25,bench_idle_end_ns,25038
ldpc_dec_1g25,bench_idle_start_ns,15732
ldpc_dec_1g25,bench_sustained_end_ns,26027
ldpc_dec_1g25,bench_sustained_start_ns,18582
ldpc_dec_1g25,cell_area_um2,8076.27
ldpc_dec_1g25,core_area_um2,28567.8
ldpc_dec_1g25,die_area_um2,29677.2
ldpc_dec_1g25,excepted_endpoints,332
ldpc_dec_1g25,exceptions,14
ldpc_dec_1g25,hold_slack_ns,0.01197
ldpc_dec_1g25,max_delays_ns,0.8
ldpc_dec_1g25,period_ns,0.8
ldpc_dec_1g25,power_mw,70.3348
ldpc_dec_1g25,setup_slack_ns,0.054721
ldpc_dec_1g25,synth_cells,40696
ldpc_dec_1g25,timed_endpoints,50246
ldpc_dec_1g25,wire_length_um,397235
ldpc_dec_1g25_eco,bench_codeword_cycles,1034
ldpc_dec_1g25_eco,bench_idle_end_ns,25038
ldpc_dec_1g25_eco,bench_idle_start_ns,15732
ldpc_dec_1g25_eco,bench_sustained_end_ns,26027
ldpc_dec_1g25_eco,bench_sustained_start_ns,18582
ldpc_dec_1g25_eco,cell_area_um2,8179.37
ldpc_dec_1g25_eco,core_area_um2,28567.8
ldpc_dec_1g25_eco,die_area_um2,29677.2
ldpc_dec_1g25_eco,excepted_endpoints,328
ldpc_dec_1g25_eco,exceptions,14
ldpc_dec_1g25_eco,hold_slack_ns,0.009522
ldpc_dec_1g25_eco,max_delays_ns,0.8
ldpc_dec_1g25_eco,period_ns,0.8
ldpc_dec_1g25_eco,power_mw,76.7398
ldpc_dec_1g25_eco,setup_slack_ns,0.002494
ldpc_dec_1g25_eco,synth_cells,41118
ldpc_dec_1g25_eco,timed_endpoints,50718
ldpc_dec_1g25_eco,wire_length_um,408638
ldpc_dec_compact,bench_codeword_cycles,1034
ldpc_dec_compact,bench_idle_end_ns,26309
ldpc_dec_compact,bench_idle_start_ns,17003
ldpc_dec_compact,bench_sustained_end_ns,29883
ldpc_dec_compact,bench_sustained_start_ns,20577
ldpc_dec_compact,cell_area_um2,8127.2
ldpc_dec_compact,core_area_um2,24665.1
ldpc_dec_compact,die_area_um2,25467.7
ldpc_dec_compact,excepted_endpoints,332
ldpc_dec_compact,exceptions,14
ldpc_dec_compact,hold_slack_ns,0.009938
ldpc_dec_compact,max_delays_ns,1
ldpc_dec_compact,period_ns,1
ldpc_dec_compact,power_mw,57.1706
ldpc_dec_compact,setup_slack_ns,0.25582
ldpc_dec_compact,synth_cells,40696
ldpc_dec_compact,timed_endpoints,50246
ldpc_dec_compact,wire_length_um,439320
ldpc_dec_compact_1g25,bench_codeword_cycles,1034
ldpc_dec_compact_1g25,bench_idle_end_ns,25038
ldpc_dec_compact_1g25,bench_idle_start_ns,15732
ldpc_dec_compact_1g25,bench_sustained_end_ns,26027
ldpc_dec_compact_1g25,bench_sustained_start_ns,18582
ldpc_dec_compact_1g25,cell_area_um2,8127.2
ldpc_dec_compact_1g25,core_area_um2,24665.1
ldpc_dec_compact_1g25,die_area_um2,25467.7
ldpc_dec_compact_1g25,excepted_endpoints,332
ldpc_dec_compact_1g25,exceptions,14
ldpc_dec_compact_1g25,hold_slack_ns,0.009938
ldpc_dec_compact_1g25,max_delays_ns,0.8
ldpc_dec_compact_1g25,period_ns,0.8
ldpc_dec_compact_1g25,power_mw,71.3637
ldpc_dec_compact_1g25,setup_slack_ns,0.05582
ldpc_dec_compact_1g25,synth_cells,40696
ldpc_dec_compact_1g25,timed_endpoints,50246
ldpc_dec_compact_1g25,wire_length_um,439320
ldpc_dec_eco,bench_codeword_cycles,1034
ldpc_dec_eco,bench_idle_end_ns,26309
ldpc_dec_eco,bench_idle_start_ns,17003
ldpc_dec_eco,bench_sustained_end_ns,29883
ldpc_dec_eco,bench_sustained_start_ns,20577
ldpc_dec_eco,cell_area_um2,8179.37
ldpc_dec_eco,core_area_um2,28567.8
ldpc_dec_eco,die_area_um2,29677.2
ldpc_dec_eco,excepted_endpoints,328
ldpc_dec_eco,exceptions,14
ldpc_dec_eco,hold_slack_ns,0.009522
ldpc_dec_eco,max_delays_ns,1
ldpc_dec_eco,period_ns,1
ldpc_dec_eco,power_mw,61.465
ldpc_dec_eco,setup_slack_ns,0.202494
ldpc_dec_eco,synth_cells,41118
ldpc_dec_eco,timed_endpoints,50718
ldpc_dec_eco,wire_length_um,408638
ldpc_dec_parity,bench_codeword_cycles,1034
ldpc_dec_parity,bench_idle_end_ns,26309
ldpc_dec_parity,bench_idle_start_ns,17003
ldpc_dec_parity,bench_sustained_end_ns,29883
ldpc_dec_parity,bench_sustained_start_ns,20577
ldpc_dec_parity,cell_area_um2,8549.86
ldpc_dec_parity,core_area_um2,28567.8
ldpc_dec_parity,die_area_um2,29677.2
ldpc_dec_parity,excepted_endpoints,348
ldpc_dec_parity,exceptions,14
ldpc_dec_parity,hold_slack_ns,0.006863
ldpc_dec_parity,max_delays_ns,1
ldpc_dec_parity,period_ns,1
ldpc_dec_parity,power_mw,91.6359
ldpc_dec_parity,setup_slack_ns,0.253722
ldpc_dec_parity,synth_cells,43392
ldpc_dec_parity,timed_endpoints,52404
ldpc_dec_parity,wire_length_um,431015
ldpc_dec_parity_1g25,bench_codeword_cycles,1034
ldpc_dec_parity_1g25,bench_idle_end_ns,25038
ldpc_dec_parity_1g25,bench_idle_start_ns,15732
ldpc_dec_parity_1g25,bench_sustained_end_ns,26027
ldpc_dec_parity_1g25,bench_sustained_start_ns,18582
ldpc_dec_parity_1g25,cell_area_um2,8549.86
ldpc_dec_parity_1g25,core_area_um2,28567.8
ldpc_dec_parity_1g25,die_area_um2,29677.2
ldpc_dec_parity_1g25,excepted_endpoints,348
ldpc_dec_parity_1g25,exceptions,14
ldpc_dec_parity_1g25,hold_slack_ns,0.006863
ldpc_dec_parity_1g25,max_delays_ns,0.8
ldpc_dec_parity_1g25,period_ns,0.8
ldpc_dec_parity_1g25,power_mw,113.806
ldpc_dec_parity_1g25,setup_slack_ns,0.053722
ldpc_dec_parity_1g25,synth_cells,43392
ldpc_dec_parity_1g25,timed_endpoints,52404
ldpc_dec_parity_1g25,wire_length_um,431015
