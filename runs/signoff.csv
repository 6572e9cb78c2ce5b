name,figure,value
fde,bench_classifier_cycles,4.68
fde,cell_area_um2,643946
fde,core_area_um2,7.32426e+06
fde,die_area_um2,7.3984e+06
fde,excepted_endpoints,1094
fde,exceptions,15
fde,hold_slack_ns,-1.53396
fde,max_delays_ns,12
fde,period_ns,12
fde,power_mw,152.2
fde,setup_slack_ns,-4.42844
fde,synth_cells,43826
fde,timed_endpoints,49632
fde,wire_length_um,4.16143e+06
