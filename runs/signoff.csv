name,figure,value
rrf_engine,bench_cycles_per_event,361
rrf_engine,bench_rows16_cycles_per_event,407
rrf_engine,cell_area_um2,557202
rrf_engine,core_area_um2,1.24706e+06
rrf_engine,die_area_um2,1.24893e+06
rrf_engine,excepted_endpoints,0
rrf_engine,exceptions,4
rrf_engine,hold_slack_ns,0.051266
rrf_engine,period_ns,6.25
rrf_engine,power_mw,44.1308
rrf_engine,setup_slack_ns,0.14439
rrf_engine,synth_cells,29550
rrf_engine,timed_endpoints,21088
rrf_engine,wire_length_um,1.70682e+06
rrf_top,bench_cycles_per_event,361
rrf_top,bench_rows16_cycles_per_event,407
rrf_top,cell_area_um2,428930
rrf_top,core_area_um2,6.07978e+06
rrf_top,die_area_um2,6.07978e+06
rrf_top,excepted_endpoints,3624
rrf_top,exceptions,11
rrf_top,hold_slack_ns,0.048577
rrf_top,max_delays_ns,6.25
rrf_top,period_ns,6.25
rrf_top,power_mw,211.505
rrf_top,setup_slack_ns,0.238535
rrf_top,synth_cells,17050
rrf_top,timed_endpoints,19010
rrf_top,wire_length_um,1.82113e+06
