# Channelizer output hold

set block [ord::get_db_block]
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Size each cell 10 ps past the flow's hold margin on the placement's wires, since no later step may add delay here
# At the margin alone, the flow read one output 0.9 ps under its margin on the global routes.
set hold_target [expr {$::env(HOLD_SLACK_MARGIN) + 10.0}]

proc output_hold_slack {port} {
  set path [lindex [find_timing_paths -path_delay min -to [get_ports $port] -corner fast] 0]
  if {$path eq ""} {
    error "no hold path to $port"
  }
  get_property $path slack
}

proc place_delay {delay inverter} {
  lassign [$inverter getLocation] x y
  $delay setOrient [$inverter getOrient]
  $delay setLocation [expr {$x - [[$delay getMaster] getWidth]}] $y
}

# Put a delay cell on the output of every output register, ahead of its inverter and the scan input that it feeds
# The repair at global routing pads outputs that meet its margin by less than about 20 ps, and it could only do so
# ahead of the inverter, on the register's own net. That net and every net up to the output buffer are therefore
# kept from later repair, so the register's scan hop goes through the delay cell too, which gives it the hold
# delay that no later step could add.
unset_dont_use $hold_cells
set delays {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match chan_* $port]} {
    continue
  }
  set buffer [[[$bterm getNet] getFirstOutput] getInst]
  set inverter [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  if {[$inverter getGroup] eq "NULL" || ![string match INV* [[$inverter getMaster] getName]]} {
    error "$port: [$inverter getName] drives the output buffer, not the inverter of the output stage"
  }
  set register_net [[$inverter findITerm A] getNet]
  set register [[$register_net getFirstOutput] getInst]
  if {[$register getGroup] ne [$inverter getGroup] || [$register findITerm CLK] eq "NULL"} {
    error "$port: [$register getName] drives the inverter, not the output register"
  }
  set delay [insert_buffer -buffer_cell [lindex $hold_cells 0] -net [$register_net getName] \
    -buffer_name output_hold -net_name output_hold]
  set delay [$block findInst [get_full_name $delay]]
  [$inverter getGroup] addInst $delay
  place_delay $delay $inverter
  dict set delays $port [list $delay $inverter 0]
}
estimate_parasitics -placement

# Size each delay cell up until its output meets the target at the fast corner
for {set round 1} {$round < [llength $hold_cells]} {incr round} {
  set short 0
  dict for {port entry} $delays {
    lassign $entry delay inverter size
    if {[output_hold_slack $port] >= $hold_target || $size == [llength $hold_cells] - 1} {
      continue
    }
    incr size
    replace_cell [get_cells [$delay getName]] [lindex [get_lib_cells */[lindex $hold_cells $size]] 0]
    place_delay $delay $inverter
    dict set delays $port [list $delay $inverter $size]
    incr short
  }
  estimate_parasitics -placement
  if {$short == 0} {
    break
  }
}

# Keep the delay cells and every net from the register to the output buffer as they are
set_dont_use $hold_cells
set sizes {}
set worst ""
dict for {port entry} $delays {
  lassign $entry delay inverter size
  $delay setPlacementStatus FIRM
  $delay setDoNotTouch 1
  foreach iterm [list [$delay findITerm A] [$delay findITerm Y] [$inverter findITerm Y]] {
    [$iterm getNet] setDoNotTouch 1
  }
  dict incr sizes [[$delay getMaster] getName]
  set slack [output_hold_slack $port]
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list $port $slack]
  }
  if {$slack < $hold_target} {
    puts [format "Output hold: %s keeps %.1f ps at the fast corner with the largest delay cell" $port $slack]
  }
}
puts "Output hold: [dict size $delays] outputs, one delay cell each\
  ([join [lmap {cell count} $sizes {list $cell $count}] {, }])"
puts [format "Output hold: least slack %.1f ps at the fast corner (%s), target %.1f ps" [lindex $worst 1] \
  [lindex $worst 0] $hold_target]
