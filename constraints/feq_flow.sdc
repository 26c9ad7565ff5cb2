# Quanzhou-FEQ layout constraints, both modes merged

# Speed grade
# The clk_dsp period in ps is a setting of the build (FEQ_DSP_PERIOD_PS), 800 for the 1.25 GHz grade of release
# 3.0 unless set, and clk_est follows it as the divide-by-2 clock. Port budgets, uncertainties and derates are in
# absolute time.
set dsp_period 800
if {[info exists ::env(FEQ_DSP_PERIOD_PS)] && $::env(FEQ_DSP_PERIOD_PS) ne ""} {
  set dsp_period $::env(FEQ_DSP_PERIOD_PS)
}
if {![string is double -strict $dsp_period] || $dsp_period < 500 || $dsp_period > 2000} {
  error "FEQ_DSP_PERIOD_PS is '$dsp_period', not a clk_dsp period in ps"
}
set est_period [expr {2 * $dsp_period}]
set apb_period 10000
set scan_period 10000

# Clocks
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name pclk -period $apb_period [get_ports pclk]
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set est_gate_out [get_pins -hierarchical *u_est_cg*/GCLK]
set est_gate_in [get_pins -hierarchical *u_est_cg*/CLK]
# clk_est is made on the block by the divider gate, which passes every second clk_dsp pulse
create_generated_clock -name clk_est -source $est_gate_in -master_clock clk_dsp \
  -edges {1 2 5} $est_gate_out

set_clock_uncertainty -setup 25 [get_clocks clk_dsp]
set_clock_uncertainty -setup 50 [get_clocks clk_est]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_clk shares the clock mux outputs with the functional clocks but never runs with them, and scan_mode and scan_en stay free so shift paths are repaired too
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
  -group [get_clocks {clk_dsp clk_est pclk}]

# In scan shift scan_clk reaches the clk_est registers through the divider gate, where clk_est stops it in the flow, so once the trees stand a second clock there times those paths; before the trees it would stop the tree builder
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name scan_clk_est -source $est_gate_in -master_clock scan_clk -combinational -add $est_gate_out
  set_clock_uncertainty -setup 300 [get_clocks scan_clk_est]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk_est]
  set_clock_groups -physically_exclusive -group [get_clocks scan_clk_est] -group [get_clocks {clk_dsp clk_est pclk}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macro derates
# The macros have typical views only and take the kit's spread from TT with the OCV on top, as in the
# sign-off constraints. The flow times both corners in one session, so the macros take the slow corner's late
# factors and the fast corner's early delay. Their hold times keep the fast corner's factor, where hold binds,
# and the report on the routed database checks each corner alone.
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.66 -cell_delay $macro_cells
set_timing_derate -late 1.63 -cell_delay $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells
set_timing_derate -late 1.63 -cell_check $macro_cells

source /opt/signoff/sdc.tcl
set dsp_mean [at_mean_arrival clk_dsp]
set apb_mean [at_mean_arrival pclk]
set scan_mean [at_mean_arrival scan_clk]

# Converter inputs, timed at the pin
set conv_inputs [get_ports {conv_a_data[*] conv_b_data[*]}]
set_input_delay -clock clk_dsp -min 50 $conv_inputs
set_input_delay -clock clk_dsp -max 420 $conv_inputs

# Channelizer outputs
set chan_outputs [get_ports {chan_a_data[*] chan_b_data[*] chan_a_swap chan_b_swap}]
set_output_delay {*}$dsp_mean -min -40 $chan_outputs
set_output_delay {*}$dsp_mean -max 380 $chan_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_mean -min 0 $apb_inputs
set_input_delay {*}$apb_mean -max 5000 $apb_inputs
set_output_delay {*}$apb_mean -min 0 $apb_outputs
set_output_delay {*}$apb_mean -max 4500 $apb_outputs
# Scan shift times the APB inputs against scan_clk at the mean of every register, where the pclk registers come late, so the flow checks that hold too
set_input_delay {*}$scan_mean -min 0 -add_delay $apb_inputs

# Test ports, with the shift budget
set test_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$scan_mean -min 0 $test_inputs
set_input_delay {*}$scan_mean -max 3000 $test_inputs
set_output_delay {*}$scan_mean -min 0 $test_outputs
set_output_delay {*}$scan_mean -max 3000 $test_outputs
# The functional mode times scan_in against clk_dsp while its first flops may sit on the later clk_est trees, so the flow checks that hold too
set_input_delay {*}$dsp_mean -min 0 -add_delay [get_ports {scan_in[*]}]

# scan_mode changes only while every clock is stopped, so the clock muxes that it selects need no hold check on it
set_false_path -hold -from [get_ports scan_mode]

# Resets
set_input_delay {*}$dsp_mean -min 0 [get_ports rst_dsp_n]
set_input_delay {*}$dsp_mean -max [expr {0.3 * $dsp_period}] [get_ports rst_dsp_n]
set_input_delay {*}$apb_mean -min 0 [get_ports presetn]
set_input_delay {*}$apb_mean -max [expr {0.3 * $apb_period}] [get_ports presetn]

# rst_dsp_n is asynchronous and reaches only its two-flop synchronizer, so it is bounded to one clk_dsp period
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports rst_dsp_n]
# The synchronizer takes care of hold on the asynchronous rst_dsp_n
set_false_path -hold -from [get_ports rst_dsp_n]

# presetn is asynchronous and reaches only its two-flop synchronizer, so it is bounded to one pclk period
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
# The synchronizer takes care of hold on the asynchronous presetn
set_false_path -hold -from [get_ports presetn]

# APB crossing
# pclk and clk_est meet only in the four-phase handshake, whose data are held until the synchronized request is seen, so each way is bounded to one clk_est period
set_max_delay $est_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_est]
set_max_delay $est_period -ignore_clock_latency -from [get_clocks clk_est] -to [get_clocks pclk]
# Hold across the asynchronous handshake is left to its synchronizers
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_est]
set_false_path -hold -from [get_clocks clk_est] -to [get_clocks pclk]
