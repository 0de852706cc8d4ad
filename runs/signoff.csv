name,figure,value
tsr_slice,bench_wave_cycles,16
tsr_slice,cell_area_um2,3681.35
tsr_slice,core_area_um2,14925
tsr_slice,die_area_um2,15030.8
tsr_slice,excepted_endpoints,0
tsr_slice,exceptions,1
tsr_slice,hold_slack_ns,0.002384
tsr_slice,period_ns,0.7407
tsr_slice,power_mw,34.5809
tsr_slice,setup_slack_ns,-0.005932
tsr_slice,synth_cells,13199
tsr_slice,timed_endpoints,28076
tsr_slice,wire_length_um,393725
