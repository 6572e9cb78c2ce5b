name,figure,value
fde,bench_classifier_cycles,9.62
fde,cell_area_um2,752629
fde,core_area_um2,7.44135e+06
fde,die_area_um2,7.52947e+06
fde,excepted_endpoints,1120
fde,exceptions,15
fde,hold_slack_ns,0.031321
fde,max_delays_ns,12
fde,period_ns,12
fde,power_mw,168.628
fde,setup_slack_ns,0.044253
fde,synth_cells,39060
fde,timed_endpoints,48048
fde,wire_length_um,5.97504e+06
fde_eco,bench_classifier_cycles,9.62
fde_eco,cell_area_um2,764809
fde_eco,core_area_um2,7.44135e+06
fde_eco,die_area_um2,7.52947e+06
fde_eco,excepted_endpoints,1120
fde_eco,exceptions,15
fde_eco,hold_slack_ns,0.021218
fde_eco,max_delays_ns,12
fde_eco,period_ns,12
fde_eco,power_mw,168.961
fde_eco,setup_slack_ns,0.443778
fde_eco,synth_cells,53037
fde_eco,timed_endpoints,48048
fde_eco,wire_length_um,5.98729e+06
