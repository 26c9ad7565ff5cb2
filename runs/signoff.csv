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
feq_clip,bench_spectrum_cycles,1591
feq_clip,bench_workload_hold_ns,26314
feq_clip,cell_area_um2,6863.51
feq_clip,core_area_um2,16842.8
feq_clip,die_area_um2,17603.3
feq_clip,excepted_endpoints,178
feq_clip,exceptions,13
feq_clip,hold_slack_ns,0.002682
feq_clip,max_delays_ns,12.667
feq_clip,period_ns,0.889
feq_clip,power_mw,66.1053
feq_clip,setup_slack_ns,0.022815
feq_clip,synth_cells,41941
feq_clip,timed_endpoints,34502
feq_clip,wire_length_um,258419
