name,figure,value
pmud,bench_latency_cycles,18
pmud,bench_prb_cycles,128
pmud,cell_area_um2,13115.4
pmud,core_area_um2,36590.7
pmud,die_area_um2,38276.3
pmud,excepted_endpoints,672
pmud,exceptions,15
pmud,hold_slack_ns,0.012551
pmud,max_delays_ns,13.3138
pmud,period_ns,0.8138
pmud,power_mw,67.282
pmud,setup_slack_ns,0.039625
pmud,synth_cells,73606
pmud,timed_endpoints,61490
pmud,wire_length_um,642111
pmud-compact,bench_latency_cycles,18
pmud-compact,bench_prb_cycles,128
pmud-compact,cell_area_um2,13157.8
pmud-compact,core_area_um2,31279.7
pmud-compact,die_area_um2,32839.6
pmud-compact,excepted_endpoints,672
pmud-compact,exceptions,15
pmud-compact,hold_slack_ns,0.014873
pmud-compact,max_delays_ns,13.3138
pmud-compact,period_ns,0.8138
pmud-compact,power_mw,66.8693
pmud-compact,setup_slack_ns,0.022011
pmud-compact,synth_cells,73402
pmud-compact,timed_endpoints,61734
pmud-compact,wire_length_um,605031
pmud-compact-metal,bench_latency_cycles,18
pmud-compact-metal,bench_prb_cycles,128
pmud-compact-metal,cell_area_um2,13157.8
pmud-compact-metal,core_area_um2,31279.7
pmud-compact-metal,die_area_um2,32839.6
pmud-compact-metal,excepted_endpoints,672
pmud-compact-metal,exceptions,15
pmud-compact-metal,hold_slack_ns,0.014873
pmud-compact-metal,max_delays_ns,13.3138
pmud-compact-metal,period_ns,0.8138
pmud-compact-metal,power_mw,66.8696
pmud-compact-metal,setup_slack_ns,0.019891
pmud-compact-metal,synth_cells,73483
pmud-compact-metal,timed_endpoints,61734
pmud-compact-metal,wire_length_um,605173
pmud-compact-ports,bench_latency_cycles,18
pmud-compact-ports,bench_prb_cycles,128
pmud-compact-ports,cell_area_um2,13367.2
pmud-compact-ports,core_area_um2,31279.7
pmud-compact-ports,die_area_um2,32839.6
pmud-compact-ports,excepted_endpoints,672
pmud-compact-ports,exceptions,15
pmud-compact-ports,hold_slack_ns,0.014469
pmud-compact-ports,max_delays_ns,13.3138
pmud-compact-ports,period_ns,0.8138
pmud-compact-ports,power_mw,83.4211
pmud-compact-ports,setup_slack_ns,0.020152
pmud-compact-ports,synth_cells,75753
pmud-compact-ports,timed_endpoints,61750
pmud-compact-ports,wire_length_um,607397
pmud-compact-powerup,bench_latency_cycles,18
pmud-compact-powerup,bench_prb_cycles,128
pmud-compact-powerup,cell_area_um2,13220.8
pmud-compact-powerup,core_area_um2,31279.7
pmud-compact-powerup,die_area_um2,32839.6
pmud-compact-powerup,excepted_endpoints,672
pmud-compact-powerup,exceptions,15
pmud-compact-powerup,hold_slack_ns,0.012723
pmud-compact-powerup,max_delays_ns,13.3138
pmud-compact-powerup,period_ns,0.8138
pmud-compact-powerup,power_mw,83.1261
pmud-compact-powerup,setup_slack_ns,0.024583
pmud-compact-powerup,synth_cells,73534
pmud-compact-powerup,timed_endpoints,61750
pmud-compact-powerup,wire_length_um,616077
pmud-compact-resets,bench_latency_cycles,18
pmud-compact-resets,bench_prb_cycles,128
pmud-compact-resets,cell_area_um2,13230.4
pmud-compact-resets,core_area_um2,31279.7
pmud-compact-resets,die_area_um2,32839.6
pmud-compact-resets,excepted_endpoints,672
pmud-compact-resets,exceptions,15
pmud-compact-resets,hold_slack_ns,0.014718
pmud-compact-resets,max_delays_ns,13.3138
pmud-compact-resets,period_ns,0.8138
pmud-compact-resets,power_mw,83.1949
pmud-compact-resets,setup_slack_ns,0.007164
pmud-compact-resets,synth_cells,75575
pmud-compact-resets,timed_endpoints,61750
pmud-compact-resets,wire_length_um,610317
pmud-eco,bench_latency_cycles,18
pmud-eco,bench_prb_cycles,128
pmud-eco,cell_area_um2,13167.6
pmud-eco,core_area_um2,36590.7
pmud-eco,die_area_um2,38276.3
pmud-eco,excepted_endpoints,672
pmud-eco,exceptions,15
pmud-eco,hold_slack_ns,0.012182
pmud-eco,max_delays_ns,13.3138
pmud-eco,period_ns,0.8138
pmud-eco,power_mw,67.2905
pmud-eco,setup_slack_ns,0.029839
pmud-eco,synth_cells,73237
pmud-eco,timed_endpoints,61730
pmud-eco,wire_length_um,648186
pmud-metal,bench_latency_cycles,18
pmud-metal,bench_prb_cycles,128
pmud-metal,cell_area_um2,13362.4
pmud-metal,core_area_um2,36590.7
pmud-metal,die_area_um2,38276.3
pmud-metal,excepted_endpoints,672
pmud-metal,exceptions,15
pmud-metal,hold_slack_ns,0.010969
pmud-metal,max_delays_ns,13.3138
pmud-metal,period_ns,0.8138
pmud-metal,power_mw,67.2958
pmud-metal,setup_slack_ns,0.029541
pmud-metal,synth_cells,73402
pmud-metal,timed_endpoints,61734
pmud-metal,wire_length_um,649515
pmud-power,bench_latency_cycles,18
pmud-power,bench_prb_cycles,128
pmud-power,cell_area_um2,13276.3
pmud-power,core_area_um2,36590.7
pmud-power,die_area_um2,38276.3
pmud-power,excepted_endpoints,672
pmud-power,exceptions,15
pmud-power,hold_slack_ns,0.012304
pmud-power,max_delays_ns,13.3138
pmud-power,period_ns,0.8138
pmud-power,power_mw,58.7935
pmud-power,setup_slack_ns,0.013476
pmud-power,synth_cells,73350
pmud-power,timed_endpoints,61864
pmud-power,wire_length_um,641320
pmud-power-powerup,bench_latency_cycles,18
pmud-power-powerup,bench_prb_cycles,128
pmud-power-powerup,cell_area_um2,13287.5
pmud-power-powerup,core_area_um2,36590.7
pmud-power-powerup,die_area_um2,38276.3
pmud-power-powerup,excepted_endpoints,672
pmud-power-powerup,exceptions,15
pmud-power-powerup,hold_slack_ns,0.011965
pmud-power-powerup,max_delays_ns,13.3138
pmud-power-powerup,period_ns,0.8138
pmud-power-powerup,power_mw,58.2344
pmud-power-powerup,setup_slack_ns,0.026211
pmud-power-powerup,synth_cells,72299
pmud-power-powerup,timed_endpoints,61864
pmud-power-powerup,wire_length_um,662296
pmud-power-resets,bench_latency_cycles,18
pmud-power-resets,bench_prb_cycles,128
pmud-power-resets,cell_area_um2,13417.4
pmud-power-resets,core_area_um2,36590.7
pmud-power-resets,die_area_um2,38276.3
pmud-power-resets,excepted_endpoints,672
pmud-power-resets,exceptions,15
pmud-power-resets,hold_slack_ns,0.014483
pmud-power-resets,max_delays_ns,13.3138
pmud-power-resets,period_ns,0.8138
pmud-power-resets,power_mw,59.2729
pmud-power-resets,setup_slack_ns,0.012861
pmud-power-resets,synth_cells,73274
pmud-power-resets,timed_endpoints,61864
pmud-power-resets,wire_length_um,651449
pmud-spares,bench_latency_cycles,18
pmud-spares,bench_prb_cycles,128
pmud-spares,cell_area_um2,13362.4
pmud-spares,core_area_um2,36590.7
pmud-spares,die_area_um2,38276.3
pmud-spares,excepted_endpoints,672
pmud-spares,exceptions,15
pmud-spares,hold_slack_ns,0.010969
pmud-spares,max_delays_ns,13.3138
pmud-spares,period_ns,0.8138
pmud-spares,power_mw,67.2937
pmud-spares,setup_slack_ns,0.029541
pmud-spares,synth_cells,90821
pmud-spares,timed_endpoints,61730
pmud-spares,wire_length_um,649438
