# Clock tree finish and repair

source [file join [file dirname [info script]] clock_measure.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Bar the tree's cells from logic again
set_dont_use $::feq_tree_cells
set_dont_use *_ASAP7_75t_L
estimate_parasitics -placement

# Double width and spacing on the trunks
# The rule comes ahead of the balance, because it speeds the long trunks to the east by up to 20 ps.
create_ndr -name CLOCK_TRUNK -width {M4:M7 *2} -spacing {M4:M7 *2}

proc rule_trunks {} {
  set trunks 0
  foreach root $::feq_tree_roots {
    foreach net [tree_trunks [lindex $root 1]] {
      assign_ndr -ndr CLOCK_TRUNK -net $net
      incr trunks
    }
  }
  return $trunks
}

rule_trunks
estimate_parasitics -placement

# Balance the trees at the slow corner
# clk_est must come 0 to 40 ps after clk_dsp at every corner, and the gap narrows at the fast corner, so
# each clk_est tree is held 10 to 35 ps behind the clk_dsp tree at the slow one. The pclk tree is held
# there too, because scan_clk drives every tree in scan shift, where a short pclk tree missed hold into
# clk_est by 121 ps. A tree that is early gets buffers in front of its root cell at the head, 13 ps or
# more each, and clk_dsp gets one only where a clk_est tree runs past the window. The balance runs again
# once the macros hang on the trees, since their buffers load the trunks.
set window {10.0 35.0}
set delay_cell BUFx12f_ASAP7_75t_L
set delay_step 13.0
unset_dont_use $delay_cell

proc delay_tree {net count cell} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set root_cell [[[$block findNet $net] getFirstOutput] getInst]
  set input [expr {[string match ICG* [[$root_cell getMaster] getName]] ? "CLK" : "A"}]
  for {set index 0} {$index < $count} {incr index} {
    unset_dont_touch [get_cells [$root_cell getName]]
    set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins [$root_cell getName]/$input] \
      -buffer_name clock_delay -net_name clock_delay]
    set_dont_touch [list [get_cells [$root_cell getName]] $delay]
    lassign [$root_cell getLocation] x y
    place_inst -name [get_full_name $delay] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

proc balance_trees {window cell step} {
  set middle [expr {([lindex $window 0] + [lindex $window 1]) / 2}]
  for {set round 0} {$round < 10} {incr round} {
    set est_means {}
    foreach root $::feq_tree_roots {
      lassign $root clock net
      if {$clock eq "clk_dsp"} {
        set dsp_net $net
        set dsp_mean [mean_arrival [tree_sinks $net] $clock slow]
      } elseif {$clock in {clk_est pclk}} {
        dict set est_means $net [mean_arrival [tree_sinks $net] $clock slow]
      }
    }
    set changed 0
    dict for {net mean} $est_means {
      set gap [expr {$mean - $dsp_mean}]
      puts [format "Tree balance round %d: %s %.1f ps after clk_dsp" $round $net $gap]
      if {$gap < [lindex $window 0]} {
        delay_tree $net [expr {max(1, int(($middle - $gap) / $step / 1.5))}] $cell
        set changed 1
      }
    }
    set late_gap [expr {[tcl::mathfunc::max {*}[dict values $est_means]] - $dsp_mean}]
    if {!$changed && $late_gap > [lindex $window 1]} {
      delay_tree $dsp_net 1 $cell
      set changed 1
    }
    if {!$changed} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

balance_trees $window $delay_cell $delay_step

# Hang each macro clock pin on its domain's register tree
# Macros are clocked about 40 ps ahead of their registers, to cut the hold buffering at their 50 ps hold.
# Each pin gets a buffer of its own where it taps an early tree net, a buffered wire to the pin and delay
# cells in front, because a macro pin wired straight to a trunk slowed every register below it by up to 40 ps.
set macro_lead 40.0
set macro_buffer BUFx12f_ASAP7_75t_L
unset_dont_use $macro_buffer

# Add each gated macro pin, behind its gate, to the list of macro pins
# A gated pin's tap is found from its gate's root, and the gate stands at the tap in front of the macro's buffer.
set gated_pins {}
foreach entry $::feq_macro_gates {
  lassign $entry gate_name source_net
  set gate [$block findInst $gate_name]
  set macro_pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $macro_pins] != 1} {
    error "macro gate $gate_name drives [llength $macro_pins] macro clock pins, not one"
  }
  lassign [lindex $macro_pins 0] inst_name pin_name
  lappend ::feq_macro_clocks [list $inst_name $pin_name $source_net]
  dict set gated_pins $inst_name/$pin_name $gate_name
}

# List the places where a macro buffer may tap a tree net, with their arrival, before any such buffer stands
# A tap is the input of a tree buffer on that net, since the new wire joins the net there.
set feeds {}
set targets {}
foreach entry $::feq_macro_clocks {
  lassign $entry inst_name pin_name source_net
  lassign [tree_of_net $source_net] clock root_net
  if {![dict exists $feeds $root_net]} {
    set candidates {}
    foreach driver [tree_drivers $root_net] {
      foreach tap [[$driver getNet] getITerms] {
        if {![$tap isInputSignal] || ![tree_cell [$tap getInst]]} {
          continue
        }
        set arrival [pin_arrival [get_pins [$tap getName]] $clock slow]
        if {$arrival ne ""} {
          lappend candidates [list [$driver getNet] $arrival {*}[iterm_center $tap] 1]
        }
      }
    }
    # Offer the root net, and the net at the head ahead of a root buffer, which the same clock drives
    set root [$block findNet $root_net]
    foreach tap [$root getITerms] {
      if {[$tap isInputSignal] && [tree_cell [$tap getInst]]} {
        lappend candidates [list $root [pin_arrival [get_pins [$tap getName]] $clock slow] {*}[iterm_center $tap] \
          [tree_cell [[$root getFirstOutput] getInst]]]
      }
    }
    set head_cell [[$root getFirstOutput] getInst]
    set head_input ""
    while {[tree_cell $head_cell]} {
      set head_input [$head_cell findITerm A]
      set head_cell [[[$head_input getNet] getFirstOutput] getInst]
    }
    if {$head_input ne ""} {
      lappend candidates [list [$head_input getNet] [pin_arrival [get_pins [$head_input getName]] $clock slow] \
        {*}[iterm_center $head_input] 0]
    }
    dict set feeds $root_net $candidates
    dict set targets $root_net [expr {[mean_arrival [tree_sinks $root_net] $clock slow] - $macro_lead}]
  }
}

# Tap each macro buffer early, on the nearest tree net that comes at least 40 ps before the target
# A macro buffer tapped near its pin adds about 35 ps with its own small tree. Nets that a tree buffer drives are
# taken first. A clock gate's output is tapped only where no buffered net comes early enough, because every macro
# buffer on the gate's weak output slows all the registers behind it.
proc early_tap {candidates target pin_x pin_y {kinds {1 0}}} {
  set ordered [lsort -real -index 1 [lsearch -all -inline -index 4 -regexp $candidates ^([join $kinds |])\$]]
  foreach buffered $kinds {
    set best ""
    set best_distance 1e9
    foreach candidate $ordered {
      lassign $candidate net arrival x y driven_by_buffer
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$driven_by_buffer == $buffered && $arrival < $target - 40.0 && $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return [lindex $ordered 0]
}

# A gated pin's tap comes earlier by the gate's delay, about 25 ps at the slow corner, so that the macro keeps its
# lead. The gate is placed at the tap and its output drives the macro's buffer. A gate is never tapped on the
# divider's or a unit gate's own output: six gates there slowed every clk_est tree by about 30 ps, and the balance
# then delayed clk_dsp to follow. Where no buffered net comes early enough, the earliest one is taken.
set gate_delay 25.0
set macro_buffers {}
set placed_gates {}
foreach entry $::feq_macro_clocks {
  lassign $entry inst_name pin_name source_net
  lassign [tree_of_net $source_net] clock root_net
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set target [dict get $targets $root_net]
  set kinds {1 0}
  if {[dict exists $gated_pins $inst_name/$pin_name]} {
    set target [expr {$target - $gate_delay}]
    set kinds {1}
  }
  lassign [early_tap [dict get $feeds $root_net] $target {*}[iterm_center $iterm] $kinds] \
    feed_net feed_arrival feed_x feed_y
  if {[dict exists $gated_pins $inst_name/$pin_name]} {
    set gate_name [dict get $gated_pins $inst_name/$pin_name]
    [[$block findInst $gate_name] findITerm CLK] connect $feed_net
    place_inst -name $gate_name -location [list [expr {double($feed_x) / $dbu}] [expr {double($feed_y) / $dbu}]]
    lappend placed_gates $gate_name
    puts [format "Macro gate %s tapped at %.1f ps for %s" $gate_name $feed_arrival $inst_name/$pin_name]
  } else {
    $iterm connect $feed_net
  }
  set buffer [insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins $inst_name/$pin_name] \
    -location [list [expr {double($feed_x) / $dbu}] [expr {double($feed_y) / $dbu}]] \
    -buffer_name macro_clock -net_name macro_clock]
  dict set macro_buffers $inst_name/$pin_name [list [get_full_name $buffer] $clock $root_net]
}

# Buffer the wires to the macros as trees of their own
set macro_nets {}
foreach {pin entry} $macro_buffers {
  lappend macro_nets [[[[$block findInst [lindex $entry 0]] findITerm Y] getNet] getName]
}
unset_dont_use $::feq_tree_cells
clock_tree_synthesis -clk_nets $macro_nets -buf_list $::feq_tree_cells -apply_ndr none
set_dont_use $::feq_tree_cells
estimate_parasitics -placement

# Bring each macro up to its target with buffers in front of its own, about 13 ps each
proc delay_cell_before {inst_name pin count cell} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    unset_dont_touch [get_cells $inst_name]
    set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins $inst_name/$pin] \
      -buffer_name clock_delay -net_name clock_delay]
    set_dont_touch [list [get_cells $inst_name] $delay]
    place_inst -name [get_full_name $delay] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

for {set round 0} {$round < 6} {incr round} {
  set changed 0
  foreach {pin entry} $macro_buffers {
    lassign $entry buffer_name clock root_net
    set target [expr {[mean_arrival [tree_sinks $root_net] $clock slow] - $macro_lead}]
    set short [expr {$target - [pin_arrival [get_pins $pin] $clock slow]}]
    puts [format "Macro clock round %d: %s %.1f ps ahead of its target" $round $pin $short]
    if {$short > 7.0} {
      delay_cell_before $buffer_name A [expr {max(1, int($short / 13.0 / 1.2))}] $macro_buffer
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
set_dont_use $macro_buffer
detailed_placement
foreach gate_name $placed_gates {
  [$block findInst $gate_name] setPlacementStatus FIRM
}

# Balance again with the macros on
unset_dont_use $delay_cell
balance_trees $window $delay_cell $delay_step
foreach inst [$block getInsts] {
  if {[string match clock_delay* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
set_dont_use $delay_cell

# Rule the trunks again, the macros' own among them
puts "Trunk nets with the double rule: [rule_trunks]"

# Keep the tree roots and macro pins for the later stages' reports
set roots_file [open $::env(RESULTS_DIR)/clock_trees.tcl w]
puts $roots_file [list set ::feq_tree_roots $::feq_tree_roots]
puts $roots_file [list set ::feq_macro_clocks $::feq_macro_clocks]
puts $roots_file [list set ::feq_macro_gates $::feq_macro_gates]
close $roots_file

# Time against the built trees
# The port delays now count from the mean register arrival, which the constraints take once the trees stand.
set ::clock_tree_built 1
source $::env(FEQ_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] output_hold.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] converter_hold.tcl]
detailed_placement
check_placement

source [file join [file dirname [info script]] report_stage.tcl]
report_stage cts
