# Pin sides

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

proc span {low high} {
  format "%.3f-%.3f" $low $high
}

# Converter inputs on the west edge, each beside its filter quarter
set middle [expr {$height / 2}]
set_io_pin_constraint -pin_names [get_ports conv_a_data*] \
  -region left:[span [expr {$middle + 4}] [expr {$height - 4}]]
set_io_pin_constraint -pin_names [get_ports conv_b_data*] \
  -region left:[span 4 [expr {$middle - 4}]]

# Clock and reset in the middle of the west edge
set_io_pin_constraint -pin_names [get_ports {clk_dsp rst_dsp_n}] \
  -region left:[span [expr {$middle - 3}] [expr {$middle + 3}]]

# Channelizer outputs on the east edge, over the span of their output region
foreach input {a b} {
  set region [$block findRegion chan_${input}_output]
  if {$region eq "NULL"} {
    error "no output region chan_${input}_output"
  }
  set box [lindex [$region getBoundaries] 0]
  set_io_pin_constraint -pin_names [get_ports "chan_${input}_data* chan_${input}_swap"] \
    -region right:[span [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Test and APB on the south edge, west of the snapshot macros of input B
set_io_pin_constraint -pin_names [get_ports {scan_*}] \
  -region bottom:[span [expr {0.04 * $width}] [expr {0.24 * $width}]]
set_io_pin_constraint -pin_names [get_ports {pclk presetn apb_*}] \
  -region bottom:[span [expr {0.26 * $width}] [expr {0.48 * $width}]]
