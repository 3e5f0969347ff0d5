name,figure,value
pmud,bench_latency_cycles,18
pmud,bench_prb_cycles,128
pmud,cell_area_um2,12872.9
pmud,core_area_um2,36590.7
pmud,die_area_um2,38276.3
pmud,excepted_endpoints,672
pmud,exceptions,15
pmud,hold_slack_ns,0.014483
pmud,max_delays_ns,13.3138
pmud,period_ns,0.8138
pmud,power_mw,66.4976
pmud,setup_slack_ns,0.020784
pmud,synth_cells,71736
pmud,timed_endpoints,60858
pmud,wire_length_um,655548
