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
