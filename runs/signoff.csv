name,figure,value
feq,bench_spectrum_cycles,1591
feq,bench_workload_hold_ns,26294
feq,cell_area_um2,6982.62
feq,core_area_um2,16842.8
feq,die_area_um2,17603.3
feq,excepted_endpoints,178
feq,exceptions,13
feq,hold_slack_ns,0.008795
feq,max_delays_ns,12.667
feq,period_ns,0.889
feq,power_mw,66.3087
feq,setup_slack_ns,0.065383
feq,synth_cells,41925
feq,timed_endpoints,34502
feq,wire_length_um,252017
feq_gate,bench_spectrum_cycles,1591
feq_gate,bench_workload_hold_ns,26294
feq_gate,cell_area_um2,6982.62
feq_gate,core_area_um2,16842.8
feq_gate,die_area_um2,17603.3
feq_gate,excepted_endpoints,178
feq_gate,exceptions,13
feq_gate,hold_slack_ns,0.008795
feq_gate,max_delays_ns,12.667
feq_gate,period_ns,0.889
feq_gate,power_mw,66.3098
feq_gate,setup_slack_ns,0.065403
feq_gate,synth_cells,41698
feq_gate,timed_endpoints,34507
feq_gate,wire_length_um,252337
