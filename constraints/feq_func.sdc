# Quanzhou-FEQ functional mode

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

# Clocks
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name pclk -period $apb_period [get_ports pclk]

set est_gate_out [get_pins -hierarchical *u_est_cg*/GCLK]
set est_gate_in [get_pins -hierarchical *u_est_cg*/CLK]
# clk_est is made on the block by the divider gate, which passes every second clk_dsp pulse
create_generated_clock -name clk_est -source $est_gate_in -master_clock clk_dsp \
  -edges {1 2 5} $est_gate_out

set_clock_uncertainty -setup 25 [get_clocks clk_dsp]
set_clock_uncertainty -setup 50 [get_clocks clk_est]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# The clock muxes pass the functional clocks and the divider gate runs
set_case_analysis 0 [get_ports scan_mode]
# Every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macro derates
# The macros have typical views only, so each corner derates them by the kit's own spread from TT with the
# 5% OCV on top, and never by less than 10% (scripts/corner_spread.py gives the figures). Their setup and hold
# times take the late factor, because the flops' own check times give no usable ratio, and are never scaled
# below typical at the fast corner.
if {![info exists ::env(SIGNOFF_ROLE)]} {
  error "SIGNOFF_ROLE must name the corner (slow, typical or fast) before these constraints are read"
}
switch $::env(SIGNOFF_ROLE) {
  slow { lassign {0.90 1.63 1.63} macro_early macro_late macro_check }
  typical { lassign {0.90 1.10 1.10} macro_early macro_late macro_check }
  fast { lassign {0.66 1.10 1.10} macro_early macro_late macro_check }
  default { error "SIGNOFF_ROLE is $::env(SIGNOFF_ROLE), not slow, typical or fast" }
}
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early $macro_early -cell_delay $macro_cells
set_timing_derate -late $macro_late -cell_delay $macro_cells
set_timing_derate -early $macro_check -cell_check $macro_cells
set_timing_derate -late $macro_check -cell_check $macro_cells

source /opt/signoff/sdc.tcl
set dsp_mean [at_mean_arrival clk_dsp]
set apb_mean [at_mean_arrival pclk]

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

# Test ports, idle in this mode
set test_inputs [get_ports {scan_clk scan_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$dsp_mean -min 0 $test_inputs
set_input_delay {*}$dsp_mean -max [expr {0.3 * $dsp_period}] $test_inputs
set_output_delay {*}$dsp_mean -min 0 $test_outputs
set_output_delay {*}$dsp_mean -max [expr {0.3 * $dsp_period}] $test_outputs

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
