# Quanzhou-FEQ scan shift mode

set scan_period 10000

# Clock
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# The clock muxes pass scan_clk and the divider gate stays open
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

source /opt/signoff/sdc.tcl
set scan_mean [at_mean_arrival scan_clk]

# Every port, against scan_clk
set shift_inputs [delete_from_list [all_inputs] [get_ports scan_clk]]
set_input_delay {*}$scan_mean -min 0 $shift_inputs
set_input_delay {*}$scan_mean -max 3000 $shift_inputs
set_output_delay {*}$scan_mean -min 0 [all_outputs]
set_output_delay {*}$scan_mean -max 3000 [all_outputs]

# Resets
set reset_inputs [get_ports {rst_dsp_n presetn}]
# Both resets stay asynchronous in shift and reach only their synchronizers, so they are bounded to one scan_clk period
set_max_delay $scan_period -ignore_clock_latency -from $reset_inputs
# The synchronizers take care of hold on the asynchronous resets
set_false_path -hold -from $reset_inputs
