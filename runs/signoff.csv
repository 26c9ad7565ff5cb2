name,figure,value
feq_fast,bench_spectrum_cycles,1591
feq_fast,bench_workload_hold_ns,23457
feq_fast,cell_area_um2,6913.41
feq_fast,core_area_um2,16842.8
feq_fast,die_area_um2,17603.3
feq_fast,excepted_endpoints,178
feq_fast,exceptions,13
feq_fast,hold_slack_ns,0.0082
feq_fast,max_delays_ns,12.4
feq_fast,period_ns,0.8
feq_fast,power_mw,55.3172
feq_fast,setup_slack_ns,0.037283
feq_fast,synth_cells,39991
feq_fast,timed_endpoints,35032
feq_fast,wire_length_um,263346
