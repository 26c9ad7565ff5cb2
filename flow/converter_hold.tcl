# Converter input delay

# The hold repair before this step pads the converter inputs past their need (+68 ps of hold at the fast corner
# and +160 ps at the slow one at 0.800 ns, where setup at the slow corner keeps only +9 ps), and every ps at the
# fast corner costs about 3 ps of setup at the slow one. Each input therefore loses the repair's delay cells and
# gets its own chain between the input buffer and the reset gate, so that the reset path into the register
# carries no delay. The chain first meets the hold margin at both corners, then grows while setup at the slow
# corner keeps its margin, so the trim is only what setup needs. The chain and its nets are kept from every
# later repair.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 15.0
# Setup margin at the tree stage: the +16 ps aim at sign-off and about 35 ps for what routing and the tree's
# extraction take from these paths
set setup_margin 50.0
set input_buffer_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]

proc converter_slack {port pin check corner} {
  set path [lindex [find_timing_paths -path_delay $check -from [get_ports $port] -to $pin -corner $corner] 0]
  if {$path eq ""} {
    error "no $check path from $port to [get_full_name $pin] at the $corner corner"
  }
  return [get_property $path slack]
}

# Follow one input from its pin through buffers to the reset gate, then to the register
proc converter_chain {bterm} {
  set pin_side {}
  set register_side {}
  set net [$bterm getNet]
  set gate ""
  set gate_input ""
  foreach side {pin register} {
    while {1} {
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] != 1} {
        error "[$bterm getName]: net [$net getName] has [llength $loads] loads, not one"
      }
      set load [lindex $loads 0]
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(HB|BUF)} $master]} {
        lappend ${side}_side $inst
        set net [[$inst findITerm Y] getNet]
        continue
      }
      break
    }
    if {$side eq "pin"} {
      set gate $inst
      set gate_input $load
      set net [lindex [lmap iterm [$gate getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }] 0]
    }
  }
  if {![string match SDFH* $master] || [[$load getMTerm] getName] ne "D"} {
    error "[$bterm getName] ends at [$load getName], not at a register's D pin"
  }
  list $pin_side $gate $gate_input $register_side $load
}

# Take out the repair's delay cells
set chains {}
set removed 0
set resized 0
foreach bterm [$block getBTerms] {
  if {![string match {conv_[ab]_data*} [$bterm getName]]} {
    continue
  }
  lassign [converter_chain $bterm] pin_side gate gate_input register_side data_pin
  set delays [lmap inst [concat [lrange $pin_side 1 end] $register_side] { $inst getName }]
  if {![llength $pin_side]} {
    error "[$bterm getName]: no input buffer on the pin"
  }

  # Give back its own size to an input buffer that the repair made a delay cell
  set input_buffer [lindex $pin_side 0]
  if {[string match HB* [[$input_buffer getMaster] getName]]} {
    replace_cell [get_cells [$input_buffer getName]] [lindex [get_lib_cells */$input_buffer_cell] 0]
    incr resized
  }
  if {[llength $delays]} {
    remove_buffers {*}$delays
    incr removed [llength $delays]
  }
  set reset_input [lindex [lmap iterm [$gate getITerms] \
    { expr {[$iterm isInputSignal] && $iterm ne $gate_input ? [[$iterm getMTerm] getName] : [continue]} }] 0]
  dict set chains [$bterm getName] [list [$gate getName] [[$gate_input getMTerm] getName] [[$data_pin getInst] getName] \
    $reset_input]
}
puts "Converter delay: $removed cells of the repair taken out of [dict size $chains] inputs, $resized input buffers sized back"
if {[dict size $chains] != 80} {
  error "converter delay: [dict size $chains] converter inputs found, not 80"
}
estimate_parasitics -placement

# Grow each chain at the reset gate's input until hold meets the margin at both corners
# A cell is chosen by what the fast corner lacks, the larger cells first, and the slow corner decides only
# where it lacks more.
unset_dont_use $hold_cells
set added {}
dict for {port entry} $chains {
  lassign $entry gate_name gate_pin register reset_pin
  set data_pin [get_pins $register/D]
  set cells {}
  for {set step 0} {$step < 10} {incr step} {
    set fast [converter_slack $port $data_pin min fast]
    set slow [converter_slack $port $data_pin min slow]
    if {$fast >= $hold_margin && $slow >= $hold_margin} {
      break
    }
    set short [expr {max($hold_margin - $fast, ($hold_margin - $slow) / 2.0)}]
    set cell [lindex $hold_cells [expr {$short > 30 ? 3 : ($short > 22 ? 2 : ($short > 14 ? 1 : 0))}]]
    set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins $gate_name/$gate_pin] \
      -buffer_name converter_hold -net_name converter_hold]
    lappend cells [get_full_name $delay]
    estimate_parasitics -placement
  }

  # Give back the delay that setup can spare, one cell at a time, and take out the cell that breaks the margin
  foreach cell [lreverse $hold_cells] {
    while {[llength $cells] < 10} {
      set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins $gate_name/$gate_pin] \
        -buffer_name converter_hold -net_name converter_hold]
      estimate_parasitics -placement
      if {[converter_slack $port $data_pin max slow] < $setup_margin} {
        remove_buffers [get_full_name $delay]
        estimate_parasitics -placement
        break
      }
      lappend cells [get_full_name $delay]
    }
  }

  # Give the reset path its own delay at the gate's other input where its hold is short
  for {set step 0} {$step < 6} {incr step} {
    set fast [get_property [lindex [find_timing_paths -path_delay min -to $data_pin -corner fast] 0] slack]
    set slow [get_property [lindex [find_timing_paths -path_delay min -to $data_pin -corner slow] 0] slack]
    if {$fast >= $hold_margin && $slow >= $hold_margin} {
      break
    }
    set delay [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins $gate_name/$reset_pin] \
      -buffer_name converter_reset_hold -net_name converter_reset_hold]
    lappend cells [get_full_name $delay]
    estimate_parasitics -placement
  }
  dict set added $port $cells
}
set_dont_use $hold_cells

# Keep the chains as they are and report each input at both corners
set counts {}
set worst_setup 1e9
set worst_fast 1e9
set worst_slow 1e9
dict for {port entry} $chains {
  lassign $entry gate_name gate_pin register reset_pin
  set data_pin [get_pins $register/D]
  lassign [converter_chain [$block findBTerm $port]] pin_side gate gate_input register_side data_iterm
  foreach inst [concat $pin_side $register_side] {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
  [[$block findBTerm $port] getNet] setDoNotTouch 1
  [$gate_input getNet] setDoNotTouch 1
  [$data_iterm getNet] setDoNotTouch 1
  foreach cell [dict get $added $port] {
    set inst [$block findInst $cell]
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
  foreach cell [dict get $added $port] {
    dict incr counts [get_property [get_cells $cell] ref_name]
  }
  set setup [converter_slack $port $data_pin max slow]
  set fast [get_property [lindex [find_timing_paths -path_delay min -to $data_pin -corner fast] 0] slack]
  set slow [get_property [lindex [find_timing_paths -path_delay min -to $data_pin -corner slow] 0] slack]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_fast [expr {min($worst_fast, $fast)}]
  set worst_slow [expr {min($worst_slow, $slow)}]
  puts [format "Converter delay: %-16s setup slow %6.1f  hold slow %6.1f  hold fast %6.1f  cells %s" $port $setup $slow \
    $fast [join [lmap cell [dict get $added $port] { get_property [get_cells $cell] ref_name }] ,]]
}
puts [format "Converter delay: worst setup slow %.1f ps, hold slow %.1f ps, hold fast %.1f ps; %s" $worst_setup \
  $worst_slow $worst_fast [join [lmap {cell count} $counts { list $cell $count }] {, }]]
