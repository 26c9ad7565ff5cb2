name,figure,value
feq_fast,bench_spectrum_cycles,1591
feq_fast,bench_workload_hold_ns,23847
feq_fast,cell_area_um2,6913.47
feq_fast,core_area_um2,16842.8
feq_fast,die_area_um2,17603.3
feq_fast,excepted_endpoints,178
feq_fast,exceptions,13
feq_fast,hold_slack_ns,0.008649
feq_fast,max_delays_ns,12.4
feq_fast,period_ns,0.8
feq_fast,power_mw,55.3204
feq_fast,setup_slack_ns,0.06792
feq_fast,synth_cells,39965
feq_fast,timed_endpoints,35032
feq_fast,wire_length_um,263206
