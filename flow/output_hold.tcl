# Channelizer output hold

set block [ord::get_db_block]
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Size each cell 10 ps past the flow's hold margin, since the routed wires take a few ps of this slack and a later
# shortfall would put a second delay cell ahead of the inverter
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 10.0}]

proc output_hold_slack {port} {
  set path [lindex [find_timing_paths -path_delay min -to [get_ports $port] -corner fast] 0]
  if {$path eq ""} {
    error "no hold path to $port"
  }
  get_property $path slack
}

# Put a delay cell in the row of each output that misses hold at the fast corner, west of its inverter
# The cell joins the output region, and it and its nets are kept from later repair, so the output holds one
# delay cell sized here and nothing comes between the buffer and the pin.
unset_dont_use $hold_cells
set delays {}
set outputs 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match chan_* $port]} {
    continue
  }
  incr outputs
  if {[output_hold_slack $port] >= $hold_margin} {
    continue
  }
  set buffer [[[$bterm getNet] getFirstOutput] getInst]
  set inverter [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  if {[$inverter getGroup] eq "NULL"} {
    error "$port: [$inverter getName] drives the output buffer, not the inverter of the output stage"
  }
  $buffer setDoNotTouch 0
  set delay [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins [$buffer getName]/A] \
    -buffer_name output_hold -net_name output_hold]
  $buffer setDoNotTouch 1
  set delay [$block findInst [get_full_name $delay]]
  [$inverter getGroup] addInst $delay
  dict set delays $port [list $delay $inverter 0]
}

proc place_delay {delay inverter} {
  lassign [$inverter getLocation] x y
  $delay setOrient [$inverter getOrient]
  $delay setLocation [expr {$x - [[$delay getMaster] getWidth]}] $y
}

# Size each delay cell up until its output meets hold at the fast corner
for {set round 0} {$round < [llength $hold_cells]} {incr round} {
  set short 0
  dict for {port entry} $delays {
    lassign $entry delay inverter size
    if {$round == 0} {
      place_delay $delay $inverter
      continue
    }
    if {[output_hold_slack $port] >= $hold_margin || $size == [llength $hold_cells] - 1} {
      continue
    }
    incr size
    replace_cell [get_cells [$delay getName]] [lindex [get_lib_cells */[lindex $hold_cells $size]] 0]
    place_delay $delay $inverter
    dict set delays $port [list $delay $inverter $size]
    incr short
  }
  estimate_parasitics -placement
  if {$round > 0 && $short == 0} {
    break
  }
}

# Keep the delay cells and their nets as they are
set_dont_use $hold_cells
set sizes {}
dict for {port entry} $delays {
  lassign $entry delay inverter size
  $delay setPlacementStatus FIRM
  $delay setDoNotTouch 1
  foreach pin {A Y} {
    [[$delay findITerm $pin] getNet] setDoNotTouch 1
  }
  dict incr sizes [[$delay getMaster] getName]
  set slack [output_hold_slack $port]
  if {$slack < $hold_margin} {
    puts [format "Output hold: %s keeps %.1f ps at the fast corner with the largest delay cell" $port $slack]
  }
}
puts "Output hold: [dict size $delays] of $outputs outputs take a delay cell ([join [lmap {cell count} $sizes {list $cell $count}] {, }])"
