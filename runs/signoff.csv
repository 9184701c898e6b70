name,figure,value
pfr,bench_parity_writeback_max_cycles,4
pfr,bench_sustained_beats_pct,100
pfr,cell_area_um2,21713.3
pfr,core_area_um2,79409.1
pfr,die_area_um2,81140
pfr,excepted_endpoints,352
pfr,exceptions,14
pfr,hold_slack_ns,0.012008
pfr,max_delays_ns,0.909
pfr,period_ns,0.909
pfr,power_mw,151.041
pfr,setup_slack_ns,0.008844
pfr,synth_cells,142244
pfr,timed_endpoints,93024
pfr,wire_length_um,1.459e+06
