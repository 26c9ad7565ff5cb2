name,figure,value
feq,bench_spectrum_cycles,1591
feq,bench_workload_hold_ns,26194
feq,cell_area_um2,6784.30728
feq,core_area_um2,16842.816
feq,die_area_um2,17603.3088
feq,excepted_endpoints,178
feq,exceptions,13
feq,hold_slack_ns,0.0081
feq,max_delays_ns,12.667
feq,period_ns,0.889
feq,power_mw,65.935315
feq,setup_slack_ns,0.101045
feq,synth_cells,41207
feq,timed_endpoints,34127
feq,wire_length_um,247303.433
