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
