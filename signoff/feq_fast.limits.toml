# Quanzhou-FEQ limits of the 1.25 GHz grade, from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Macro power of the 1.125 GHz grade (4 and 3 mW) scaled with the clock
[power.macro_mw]
fakeregfile_64x64 = 4.45
fakeram7_256x32 = 3.34
fakeram_256x64 = 3.34

# Clocks
[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk_est"]
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Ports in functional mode
[[timing.port]]
name = ["conv_*"]
modes = ["func"]
input_ns = [0.050, 0.420]
against = "pin"

[[timing.port]]
name = ["chan_*"]
modes = ["func"]
output_ns = [-0.040, 0.380]
against = "mean"

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.5]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
against = "mean"

# Ports in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
against = "mean"

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: the longest spectrum interval of any bench run, one loop alone included
[[goal]]
figure = "bench_max_spectrum_cycles"
max = 2400

# Outline of the 1.125 GHz grade, kept by the 1.25 GHz grade
[[goal]]
figure = "die_area_um2"
max = 17604

# Workload power with the macro clocks gated, from the split of release 3.0
[[goal]]
figure = "power_mw"
max = 57.5
