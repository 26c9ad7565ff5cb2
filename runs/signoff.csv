name,figure,value
feq,bench_spectrum_cycles,1591
feq,bench_workload_hold_ns,26294
feq,cell_area_um2,6982.62
feq,core_area_um2,16842.8
feq,die_area_um2,17603.3
feq,excepted_endpoints,178
feq,exceptions,13
feq,hold_slack_ns,0.008261
feq,max_delays_ns,12.667
feq,period_ns,0.889
feq,power_mw,66.1803
feq,setup_slack_ns,0.059647
feq,synth_cells,41717
feq,timed_endpoints,34502
feq,wire_length_um,250230
