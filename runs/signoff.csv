name,figure,value
pce,bench_dreq_latency_cycles,6
pce,bench_result_latency_cycles,15
pce,bench_throughput_mrps,100
pce,cell_area_um2,659066
pce,core_area_um2,4.52144e+06
pce,die_area_um2,4.61435e+06
pce,excepted_endpoints,174
pce,exceptions,14
pce,hold_slack_ns,0.085352
pce,max_delays_ns,30
pce,period_ns,10
pce,power_mw,40.5149
pce,setup_slack_ns,0.547144
pce,synth_cells,29683
pce,timed_endpoints,24292
pce,wire_length_um,3.43469e+06
pce-eco,bench_dreq_latency_cycles,6
pce-eco,bench_result_latency_cycles,15
pce-eco,bench_throughput_mrps,100
pce-eco,cell_area_um2,657392
pce-eco,core_area_um2,4.52144e+06
pce-eco,die_area_um2,4.61435e+06
pce-eco,excepted_endpoints,174
pce-eco,exceptions,14
pce-eco,hold_slack_ns,0.094509
pce-eco,max_delays_ns,30
pce-eco,period_ns,10
pce-eco,power_mw,52.0441
pce-eco,setup_slack_ns,0.536391
pce-eco,synth_cells,29395
pce-eco,timed_endpoints,24036
pce-eco,wire_length_um,3.31048e+06
