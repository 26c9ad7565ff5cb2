# Layout constraints with gaps

create_clock -name clk_dsp -period 889 [get_ports clk_dsp]
create_clock -name pclk -period 10000 [get_ports pclk]

# Name a port that the block does not have
set_input_delay 100 -clock clk_dsp [get_ports conv_c_data*]
