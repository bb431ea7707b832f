name,figure,value
gusli_cal,bench_busy_end_ns,61396
gusli_cal,bench_busy_start_ns,48243
gusli_cal,bench_fft_cycles,2633
gusli_cal,bench_fft_register_cycles,2630
gusli_cal,bench_idle_end_ns,94845
gusli_cal,bench_idle_start_ns,73845
gusli_cal,cell_area_um2,9309.75
gusli_cal,core_area_um2,29634.2
gusli_cal,die_area_um2,30389
gusli_cal,excepted_endpoints,1438
gusli_cal,exceptions,34
gusli_cal,hold_slack_ns,0.010596
gusli_cal,max_delays_ns,10.133
gusli_cal,period_ns,1.111
gusli_cal,power_mw,63.6268
gusli_cal,setup_slack_ns,0.012048
gusli_cal,synth_cells,62127
gusli_cal,timed_endpoints,51060
gusli_cal,wire_length_um,381545
gusli_cal_compact,bench_busy_end_ns,61396
gusli_cal_compact,bench_busy_start_ns,48244
gusli_cal_compact,bench_fft_cycles,2633
gusli_cal_compact,bench_fft_register_cycles,2630
gusli_cal_compact,bench_idle_end_ns,94805
gusli_cal_compact,bench_idle_start_ns,73805
gusli_cal_compact,cell_area_um2,9395.13
gusli_cal_compact,core_area_um2,26228.3
gusli_cal_compact,die_area_um2,26938.6
gusli_cal_compact,excepted_endpoints,1462
gusli_cal_compact,exceptions,34
gusli_cal_compact,hold_slack_ns,0.010264
gusli_cal_compact,max_delays_ns,10.133
gusli_cal_compact,period_ns,1.111
gusli_cal_compact,power_mw,68.5468
gusli_cal_compact,setup_slack_ns,0.012135
gusli_cal_compact,synth_cells,62377
gusli_cal_compact,timed_endpoints,51210
gusli_cal_compact,wire_length_um,365497
gusli_cal_eco,bench_busy_end_ns,61396
gusli_cal_eco,bench_busy_start_ns,48244
gusli_cal_eco,bench_fft_cycles,2633
gusli_cal_eco,bench_fft_register_cycles,2630
gusli_cal_eco,bench_idle_end_ns,94805
gusli_cal_eco,bench_idle_start_ns,73805
gusli_cal_eco,cell_area_um2,9315.75
gusli_cal_eco,core_area_um2,29634.2
gusli_cal_eco,die_area_um2,30389
gusli_cal_eco,excepted_endpoints,1442
gusli_cal_eco,exceptions,34
gusli_cal_eco,hold_slack_ns,0.010033
gusli_cal_eco,max_delays_ns,10.133
gusli_cal_eco,period_ns,1.111
gusli_cal_eco,power_mw,63.6428
gusli_cal_eco,setup_slack_ns,0.012048
gusli_cal_eco,synth_cells,62187
gusli_cal_eco,timed_endpoints,51114
gusli_cal_eco,wire_length_um,382553
