name,figure,value
feq_fast,bench_spectrum_cycles,1591
feq_fast,bench_workload_hold_ns,23847
feq_fast,cell_area_um2,6935.98
feq_fast,core_area_um2,16842.8
feq_fast,die_area_um2,17603.3
feq_fast,excepted_endpoints,178
feq_fast,exceptions,13
feq_fast,hold_slack_ns,0.007609
feq_fast,max_delays_ns,12.4
feq_fast,period_ns,0.8
feq_fast,power_mw,73.917
feq_fast,setup_slack_ns,0.070746
feq_fast,synth_cells,40283
feq_fast,timed_endpoints,34952
feq_fast,wire_length_um,260820
