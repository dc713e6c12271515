name,figure,value
pce,bench_dreq_latency_cycles,6
pce,bench_result_latency_cycles,15
pce,bench_throughput_mrps,100
pce,cell_area_um2,641842
pce,core_area_um2,4.52144e+06
pce,die_area_um2,4.61435e+06
pce,excepted_endpoints,174
pce,exceptions,14
pce,hold_slack_ns,0.085147
pce,max_delays_ns,30
pce,period_ns,10
pce,power_mw,51.2617
pce,setup_slack_ns,0.600537
pce,synth_cells,29450
pce,timed_endpoints,24038
pce,wire_length_um,3.28647e+06
