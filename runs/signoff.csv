name,figure,value
fde,bench_classifier_cycles,4.68
fde,cell_area_um2,659908
fde,core_area_um2,7.32426e+06
fde,die_area_um2,7.3984e+06
fde,excepted_endpoints,1106
fde,exceptions,15
fde,hold_slack_ns,0.040553
fde,max_delays_ns,12
fde,period_ns,12
fde,power_mw,154.329
fde,setup_slack_ns,-0.239533
fde,synth_cells,43826
fde,timed_endpoints,49984
fde,wire_length_um,3.90681e+06
