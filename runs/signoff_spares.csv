name,figure,value
huningue,bench_cycles,1369
huningue,bench_layer_switch_cycles,341
huningue,bench_macs_per_cycle,48
huningue,cell_area_um2,560640
huningue,core_area_um2,5.47344e+06
huningue,die_area_um2,5.57142e+06
huningue,excepted_endpoints,1336
huningue,exceptions,4
huningue,hold_slack_ns,0.101045
huningue,max_delays_ns,10
huningue,period_ns,13.333
huningue,power_mw,191.373
huningue,setup_slack_ns,0.498928
huningue,synth_cells,63380
huningue,timed_endpoints,33608
huningue,wire_length_um,3.79397e+06
