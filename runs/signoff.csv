name,figure,value
tsr_slice,bench_wave_cycles,16
tsr_slice,cell_area_um2,4393.55
tsr_slice,core_area_um2,14925
tsr_slice,die_area_um2,15030.8
tsr_slice,excepted_endpoints,3136
tsr_slice,exceptions,6
tsr_slice,hold_slack_ns,0.000849
tsr_slice,max_delays_ns,10.7407
tsr_slice,period_ns,0.7407
tsr_slice,power_mw,34.8469
tsr_slice,setup_slack_ns,0.001972
tsr_slice,synth_cells,17397
tsr_slice,timed_endpoints,30160
tsr_slice,wire_length_um,411035
tsr_top,bench_wave_cycles,16
tsr_top,cell_area_um2,8938.04
tsr_top,core_area_um2,154176
tsr_top,die_area_um2,154176
tsr_top,excepted_endpoints,3770
tsr_top,exceptions,14
tsr_top,hold_slack_ns,0.002225
tsr_top,max_delays_ns,12.7407
tsr_top,period_ns,0.7407
tsr_top,power_mw,306.447
tsr_top,setup_slack_ns,0.004255
tsr_top,synth_cells,35523
tsr_top,timed_endpoints,83292
tsr_top,wire_length_um,482688
