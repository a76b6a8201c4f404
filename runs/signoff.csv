name,figure,value
sloc,bench_live_latency_cycles,13
sloc,bench_symbol_cycles,1284
sloc,cell_area_um2,7096.8
sloc,core_area_um2,26995.8
sloc,die_area_um2,27711.6
sloc,excepted_endpoints,0
sloc,exceptions,4
sloc,hold_slack_ns,0.012329
sloc,period_ns,0.941
sloc,power_mw,190.622
sloc,setup_slack_ns,0.051308
sloc,synth_cells,42257
sloc,timed_endpoints,31280
sloc,wire_length_um,354363
sloc-final,bench_live_latency_cycles,13
sloc-final,bench_symbol_cycles,1284
sloc-final,cell_area_um2,7840.13
sloc-final,core_area_um2,26995.8
sloc-final,die_area_um2,27711.6
sloc-final,excepted_endpoints,0
sloc-final,exceptions,4
sloc-final,hold_slack_ns,0.015434
sloc-final,period_ns,0.941
sloc-final,power_mw,191.237
sloc-final,setup_slack_ns,0.043771
sloc-final,synth_cells,47506
sloc-final,timed_endpoints,36408
sloc-final,wire_length_um,404828
