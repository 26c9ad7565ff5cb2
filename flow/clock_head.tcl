# Clock head and tree setup

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc clock_mux {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "AO22x2_ASAP7_75t_L"} {
      return $inst
    }
  }
  error "no clock mux on $port"
}

# Clock gates on a net, each named by one of the patterns, and an error for any other gate there
proc clock_gates {net patterns} {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set known 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set known 1
      }
    }
    if {!$known} {
      error "clock gate [$inst getName] on [$net getName] is not one of the head's gates or a macro gate"
    }
    lappend gates $inst
  }
  return $gates
}

proc output_net {inst pin} {
  [$inst findITerm $pin] getNet
}

# Move a net's loads, all but the given instances, behind a new buffer
proc split_net {net keep name} {
  set kept [lmap inst $keep {$inst getName}]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    if {[get_full_name [get_property $pin instance]] ni $kept} {
      lappend loads $pin
    }
  }
  set buffer [insert_buffer -buffer_cell $::clock_root_cell -load_pins $loads -buffer_name $name -net_name $name]
  [ord::get_db_block] findInst [get_full_name $buffer]
}

proc pin_center {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the head by its masters, connections and gate names
# The divider and the unit gates are found by name, because the macro gates stand on the same roots.
set divider_name u_clocks.u_est_cg.u_icg
set unit_names {u_fft_cg.u_icg u_adapt_cg.u_icg}
set macro_gate_names {u_snap_*.u_write_cg.u_icg u_snap_*.u_read_cg.u_icg u_avg_*.u_cg.u_icg}
set dsp_mux [clock_mux clk_dsp]
set pclk_mux [clock_mux pclk]
set dsp_root [output_net $dsp_mux Y]
set divider_gate [clock_gates $dsp_root [concat [list $divider_name] $macro_gate_names]]
set divider_gate [lsearch -all -inline -exact -index 0 [lmap gate $divider_gate {list [$gate getName] $gate}] $divider_name]
if {[llength $divider_gate] != 1} {
  error "expected the divider gate $divider_name on [$dsp_root getName], found [llength $divider_gate]"
}
set divider_gate [lindex $divider_gate 0 1]
set est_root [output_net $divider_gate GCLK]
set unit_gates {}
foreach gate [clock_gates $est_root [concat $unit_names $macro_gate_names]] {
  if {[$gate getName] in $unit_names} {
    lappend unit_gates $gate
  }
}
if {[llength $unit_gates] != [llength $unit_names]} {
  error "expected the unit gates $unit_names on [$est_root getName], found [lmap gate $unit_gates {$gate getName}]"
}
puts "Clock head: [$dsp_mux getName], [$divider_gate getName], unit gates [lmap gate $unit_gates {$gate getName}]"

# Take the macro gates off the roots
# Each macro gate is tapped on its domain's register tree once the trees stand, where its macro's buffer would
# be tapped, and its macro pin stays on the gate's output.
set ::feq_macro_gates {}
foreach root [list $dsp_root $est_root] {
  foreach gate [clock_gates $root [concat [list $divider_name] $unit_names $macro_gate_names]] {
    if {$gate eq $divider_gate || $gate in $unit_gates} {
      continue
    }
    lappend ::feq_macro_gates [list [$gate getName] [$root getName]]
    [$gate findITerm CLK] disconnect
  }
}
puts "Macro clock gates taken off the roots: [llength $::feq_macro_gates]"

# Take the macros off the clock nets
# Each macro clock pin is hung on its domain's register tree once the trees stand.
set ::feq_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock==1] {
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [lsearch -exact -index 0 $::feq_macro_gates [[$driver getInst] getName]] >= 0} {
      continue
    }
    lappend ::feq_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Ungated macro clock pins taken off their nets: [llength $::feq_macro_clocks]"

# Split the trunks at the head
# The clk_dsp registers go behind a root buffer, so that the divider gate stays at the root. The unit
# gates of clk_est stand at the head too, so that their trees start where the others start. The pclk
# registers get a root buffer as well, where the balance can add delay.
set ::clock_root_cell BUFx24_ASAP7_75t_L
unset_dont_use $::clock_root_cell
set dsp_buffer [split_net $dsp_root [list $divider_gate] clk_dsp_trunk]
set est_buffer [split_net $est_root $unit_gates clk_est_trunk]
set ::feq_tree_roots [list [list clk_dsp [[output_net $dsp_buffer Y] getName]] \
  [list clk_est [[output_net $est_buffer Y] getName]]]
foreach gate $unit_gates {
  lappend ::feq_tree_roots [list clk_est [[output_net $gate GCLK] getName]]
}
set pclk_buffer [split_net [output_net $pclk_mux Y] {} pclk_trunk]
lappend ::feq_tree_roots [list pclk [[output_net $pclk_buffer Y] getName]]

# Place the head beside the clock pins
lassign [pin_center clk_dsp] pin_x pin_y
set x [expr {[$core xMin] + round(0.5 * $dbu)}]
set head [concat [list $dsp_mux $divider_gate] $unit_gates [list $dsp_buffer $est_buffer]]
foreach inst $head {
  place_inst -name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  set x [expr {$x + [[$inst getMaster] getWidth] + round(0.216 * $dbu)}]
}
lassign [pin_center pclk] pin_x pin_y
foreach inst [list $pclk_mux $pclk_buffer] {
  place_inst -name [$inst getName] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double([$core yMin]) / $dbu + 0.3}]]
  set pin_x [expr {$pin_x + [[$inst getMaster] getWidth] + round(0.216 * $dbu)}]
  lappend head $inst
}
detailed_placement
foreach inst $head {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Build the trees from large LVT buffers
# The flow bars every LVT cell again right before the tree is built, so that bar leaves the list for this step.
set ::feq_tree_cells {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
unset_dont_use $::feq_tree_cells
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_ASAP7_75t_L]
set tree_nets [lmap root $::feq_tree_roots {lindex $root 1}]
lappend tree_nets [[[$block findBTerm scan_clk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::feq_tree_cells -root_buf BUFx24_ASAP7_75t_L \
  -apply_ndr none -max_skew $::env(FEQ_TREE_SKEW)]
puts "Clock trees on [join $tree_nets {, }]"
