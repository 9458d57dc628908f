name,figure,value
alc_channel,bench_cycles,15884
alc_channel,bench_forward_latency_cycles,11
alc_channel,bench_low_level_coefficient,13.4
alc_channel,bench_samples_per_cycle,1
alc_channel,cell_area_um2,514335
alc_channel,core_area_um2,1.39938e+06
alc_channel,die_area_um2,1.4598e+06
alc_channel,excepted_endpoints,96
alc_channel,exceptions,17
alc_channel,hold_slack_ns,0.034616
alc_channel,max_delays_ns,6
alc_channel,period_ns,7.5
alc_channel,power_mw,36.3846
alc_channel,setup_slack_ns,0.06332
alc_channel,synth_cells,29757
alc_channel,timed_endpoints,16101
alc_channel,wire_length_um,1.4359e+06
brodnica_alc,bench_cycles,15884
brodnica_alc,bench_forward_latency_cycles,11
brodnica_alc,bench_low_level_coefficient,13.4
brodnica_alc,bench_samples_per_cycle,1
brodnica_alc,cell_area_um2,398778
brodnica_alc,core_area_um2,7.03465e+06
brodnica_alc,die_area_um2,7.08756e+06
brodnica_alc,excepted_endpoints,42
brodnica_alc,exceptions,10
brodnica_alc,hold_slack_ns,0.050644
brodnica_alc,max_delays_ns,6
brodnica_alc,period_ns,7.5
brodnica_alc,power_mw,163.316
brodnica_alc,setup_slack_ns,0.112919
brodnica_alc,synth_cells,22987
brodnica_alc,timed_endpoints,15535
brodnica_alc,wire_length_um,1.4642e+06
brodnica_alc_eco,bench_cycles,15884
brodnica_alc_eco,bench_forward_latency_cycles,11
brodnica_alc_eco,bench_low_level_coefficient,13.4
brodnica_alc_eco,bench_samples_per_cycle,1
brodnica_alc_eco,cell_area_um2,397109
brodnica_alc_eco,core_area_um2,7.03465e+06
brodnica_alc_eco,die_area_um2,7.08756e+06
brodnica_alc_eco,excepted_endpoints,24
brodnica_alc_eco,exceptions,10
brodnica_alc_eco,hold_slack_ns,0.09406
brodnica_alc_eco,max_delays_ns,6
brodnica_alc_eco,period_ns,7.5
brodnica_alc_eco,power_mw,214.084
brodnica_alc_eco,setup_slack_ns,0.083901
brodnica_alc_eco,synth_cells,23002
brodnica_alc_eco,timed_endpoints,15516
brodnica_alc_eco,wire_length_um,1.46276e+06
