name,figure,value
dgr,bench_evict_latency_cycles,4
dgr,bench_in_gsps,1.6
dgr,bench_out_gsps,1.6
dgr,cell_area_um2,9255.24
dgr,core_area_um2,39585.9
dgr,die_area_um2,41531.1
dgr,excepted_endpoints,997
dgr,exceptions,17
dgr,hold_slack_ns,0.010438
dgr,max_delays_ns,16.875
dgr,period_ns,1.25
dgr,power_mw,68.7148
dgr,setup_slack_ns,0.015429
dgr,synth_cells,54748
dgr,timed_endpoints,39371
dgr,wire_length_um,743494
