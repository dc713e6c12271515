name,figure,value
pce,bench_dreq_latency_cycles,6
pce,bench_result_latency_cycles,15
pce,bench_throughput_mrps,100
pce,cell_area_um2,683049
pce,core_area_um2,4.52144e+06
pce,die_area_um2,4.61435e+06
pce,excepted_endpoints,174
pce,exceptions,14
pce,hold_slack_ns,0.088867
pce,max_delays_ns,30
pce,period_ns,10
pce,power_mw,40.7759
pce,setup_slack_ns,2.17401
pce,synth_cells,29909
pce,timed_endpoints,24336
pce,wire_length_um,3.56495e+06
pce-125,bench_dreq_latency_cycles,6
pce-125,bench_result_latency_cycles,15
pce-125,bench_throughput_mrps,125
pce-125,cell_area_um2,683049
pce-125,core_area_um2,4.52144e+06
pce-125,die_area_um2,4.61435e+06
pce-125,excepted_endpoints,174
pce-125,exceptions,14
pce-125,hold_slack_ns,0.088867
pce-125,max_delays_ns,28
pce-125,period_ns,8
pce-125,power_mw,45.0548
pce-125,setup_slack_ns,0.174008
pce-125,synth_cells,29909
pce-125,timed_endpoints,24336
pce-125,wire_length_um,3.56495e+06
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
