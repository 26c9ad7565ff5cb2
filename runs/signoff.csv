name,figure,value
feq,bench_spectrum_cycles,1591
feq,bench_workload_hold_ns,26194
feq,cell_area_um2,6795.83
feq,core_area_um2,16842.8
feq,die_area_um2,17603.3
feq,excepted_endpoints,178
feq,exceptions,13
feq,hold_slack_ns,0.007534
feq,max_delays_ns,12.667
feq,period_ns,0.889
feq,power_mw,66.1204
feq,setup_slack_ns,0.05901
feq,synth_cells,41083
feq,timed_endpoints,34127
feq,wire_length_um,247014
