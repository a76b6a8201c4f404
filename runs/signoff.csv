name,figure,value
sloc,bench_live_latency_cycles,13
sloc,bench_symbol_cycles,1284
sloc,cell_area_um2,7003.28
sloc,core_area_um2,26995.8
sloc,die_area_um2,27711.6
sloc,excepted_endpoints,0
sloc,exceptions,4
sloc,hold_slack_ns,0.01381
sloc,period_ns,0.941
sloc,power_mw,190.861
sloc,setup_slack_ns,0.037698
sloc,synth_cells,43303
sloc,timed_endpoints,31304
sloc,wire_length_um,351018
sloc-fast,bench_live_latency_cycles,13
sloc-fast,bench_symbol_cycles,1284
sloc-fast,cell_area_um2,7094.21
sloc-fast,core_area_um2,26995.8
sloc-fast,die_area_um2,27711.6
sloc-fast,excepted_endpoints,0
sloc-fast,exceptions,4
sloc-fast,hold_slack_ns,0.010808
sloc-fast,period_ns,0.833
sloc-fast,power_mw,216.484
sloc-fast,setup_slack_ns,0.01106
sloc-fast,synth_cells,44840
sloc-fast,timed_endpoints,31304
sloc-fast,wire_length_um,355415
sloc-final,bench_live_latency_cycles,13
sloc-final,bench_symbol_cycles,1284
sloc-final,cell_area_um2,7853.47
sloc-final,core_area_um2,26995.8
sloc-final,die_area_um2,27711.6
sloc-final,excepted_endpoints,0
sloc-final,exceptions,4
sloc-final,hold_slack_ns,0.014495
sloc-final,period_ns,0.941
sloc-final,power_mw,191.515
sloc-final,setup_slack_ns,0.044824
sloc-final,synth_cells,46865
sloc-final,timed_endpoints,36440
sloc-final,wire_length_um,406787
sloc-final-eco,bench_live_latency_cycles,13
sloc-final-eco,bench_symbol_cycles,1284
sloc-final-eco,cell_area_um2,7853.47
sloc-final-eco,core_area_um2,26995.8
sloc-final-eco,die_area_um2,27711.6
sloc-final-eco,excepted_endpoints,0
sloc-final-eco,exceptions,4
sloc-final-eco,hold_slack_ns,0.014499
sloc-final-eco,period_ns,0.941
sloc-final-eco,power_mw,191.518
sloc-final-eco,setup_slack_ns,0.030793
sloc-final-eco,synth_cells,46772
sloc-final-eco,timed_endpoints,36444
sloc-final-eco,wire_length_um,407102
sloc-final-lp,bench_live_latency_cycles,13
sloc-final-lp,bench_symbol_cycles,1284
sloc-final-lp,cell_area_um2,7868.37
sloc-final-lp,core_area_um2,26995.8
sloc-final-lp,die_area_um2,27711.6
sloc-final-lp,excepted_endpoints,0
sloc-final-lp,exceptions,4
sloc-final-lp,hold_slack_ns,0.015087
sloc-final-lp,period_ns,0.941
sloc-final-lp,power_mw,139.675
sloc-final-lp,setup_slack_ns,0.047426
sloc-final-lp,synth_cells,46981
sloc-final-lp,timed_endpoints,34999
sloc-final-lp,wire_length_um,410748
sloc-lp,bench_live_latency_cycles,13
sloc-lp,bench_symbol_cycles,1284
sloc-lp,cell_area_um2,6927.15
sloc-lp,core_area_um2,26995.8
sloc-lp,die_area_um2,27711.6
sloc-lp,excepted_endpoints,0
sloc-lp,exceptions,4
sloc-lp,hold_slack_ns,0.014489
sloc-lp,period_ns,0.941
sloc-lp,power_mw,138.402
sloc-lp,setup_slack_ns,0.040092
sloc-lp,synth_cells,42824
sloc-lp,timed_endpoints,29855
sloc-lp,wire_length_um,352580
