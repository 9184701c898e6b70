name,figure,value
pfr,bench_parity_writeback_max_cycles,4
pfr,bench_sustained_beats_pct,100
pfr,cell_area_um2,19854.2
pfr,core_area_um2,75372.9
pfr,die_area_um2,77059.5
pfr,excepted_endpoints,352
pfr,exceptions,14
pfr,hold_slack_ns,0.012027
pfr,max_delays_ns,0.909
pfr,period_ns,0.909
pfr,power_mw,139.444
pfr,setup_slack_ns,0.008562
pfr,synth_cells,132562
pfr,timed_endpoints,84808
pfr,wire_length_um,1.36951e+06
