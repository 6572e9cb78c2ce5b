name,figure,value
fde,bench_classifier_cycles,4.68
fde,cell_area_um2,663594
fde,core_area_um2,7.32426e+06
fde,die_area_um2,7.3984e+06
fde,excepted_endpoints,1156
fde,exceptions,15
fde,hold_slack_ns,0.030899
fde,max_delays_ns,12
fde,period_ns,12
fde,power_mw,154.832
fde,setup_slack_ns,-0.634802
fde,synth_cells,43826
fde,timed_endpoints,50009
fde,wire_length_um,3.91726e+06
