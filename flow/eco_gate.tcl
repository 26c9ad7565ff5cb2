# Release 2.1 edit on the spare cells

source $::env(FEQ_GATE_NETS)
set covered $::env(FEQ_GATE_COVERS)
set changes [open $::env(FEQ_CHANGES) w]
puts $changes "spare\tmaster\tfunction\tinputs\toutput\tdistance_um\tx_um\ty_um"
set changed_nets {}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc note_net {net} {
  dict set ::changed_nets [$net getName] 1
}

# Read the slow corner and the routed parasitics, for the clock arrival at each flop
foreach lib $::env(FEQ_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FEQ_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
read_spef $::env(FEQ_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FEQ_FLOW_SDC)
set_propagated_clock [all_clocks]

proc clock_arrival {inst} {
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin eq ""} {
    error "eco: no clock pin on [$inst getName]"
  }
  get_property $pin arrival_min_rise
}

# Find an instance by the name that a netlist or table prints, with its brackets escaped as the database keeps them
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Locate pins and nets
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [um $x] [um $y]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Distance from a point to the nearest pin of a net, or to the gate that will drive a new net
proc net_distance {point net_name} {
  if {[info exists ::new_gate_xy($net_name)]} {
    return [distance $point $::new_gate_xy($net_name)]
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  set best 1e9
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [distance $point [pin_xy $iterm]])}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set best [expr {min($best, [distance $point [list [um [$box xMin]] [um [$box yMin]]]])}]
  }
  return $best
}

# Find the free spare cells: every input on the group's tie net and the output open
set free_spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(c\d+r\d+)_(\w+)$} $name -> group kind] || $kind eq "tie"} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${group}_low"} {
        set free 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict set free_spares $name [list [regsub {^(flop|inv)\d$} $kind {\1}] $group [inst_xy $inst]]
  }
}
puts "eco: [dict size $free_spares] free spare cells"

# Trace a clock pin back through the tree to the clock gate that drives it
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    set input ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        set input $other
      }
    }
    set net [$input getNet]
  }
  return "unknown"
}

# Find the CTRL registers and the clock gate of their clk_est
set ctrl_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_est_ctrl\.(adapt_enable|bypass|avg_shift|spectra|deadband_shift)\\\[} [$inst getName]]} {
    lappend ctrl_registers $inst
  }
}
if {[llength $ctrl_registers] != 18} {
  error "eco: [llength $ctrl_registers] CTRL registers found, 18 expected"
}
set ctrl_clock [clock_source [[lindex $ctrl_registers 0] findITerm CLK]]
foreach inst $ctrl_registers {
  if {[clock_source [$inst findITerm CLK]] ne $ctrl_clock} {
    error "eco: CTRL register [$inst getName] is not clocked from $ctrl_clock"
  }
}
set sum_x 0.0
set sum_y 0.0
foreach inst $ctrl_registers {
  lassign [inst_xy $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set ctrl_xy [list [expr {$sum_x / 18}] [expr {$sum_y / 18}]]
puts [format "eco: CTRL registers clocked from %s, centred at (%.2f, %.2f)" $ctrl_clock {*}$ctrl_xy]

# Take the spare flop nearest CTRL among those on the same ungated clock
set flop ""
set flop_distance 1e9
dict for {name spare} $free_spares {
  lassign $spare kind group xy
  if {$kind ne "flop"} {
    continue
  }
  set inst [$block findInst $name]
  if {[clock_source [$inst findITerm CLK]] ne $ctrl_clock} {
    continue
  }
  set d [distance $xy $ctrl_xy]
  if {$d < $flop_distance} {
    set flop $inst
    set flop_distance $d
  }
}
if {$flop eq ""} {
  error "eco: no free spare flop on $ctrl_clock"
}
dict unset free_spares [$flop getName]
set flop_xy [inst_xy $flop]
puts [format "eco: GATE_OFF flop %s at (%.2f, %.2f), %.2f um from CTRL" [$flop getName] {*}$flop_xy $flop_distance]

# Free a used input from the tie net, or connect an open output
proc connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  # Lift the spare's dont_touch mark while its pins move, and set it again
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note_net $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  note_net $net
}

set new_gate_xy(eco_gate_off_n) $flop_xy
connect $flop QN eco_gate_off_n
puts $changes [format "%s\t%s\tGATE_OFF register\tD eco_gate_off_next\tQN eco_gate_off_n\t%.2f\t%.2f\t%.2f" \
  [$flop getName] [[$flop getMaster] getName] $flop_distance {*}$flop_xy]

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "eco: [$inst getName] has no output"
}

# Map one gate onto the nearest free spare of its kind
# Each input names a list of nets of the same function, and the gate takes the one nearest to it; the
# distance is summed over the pins that it connects.
proc map_gate {function kind output sinks args} {
  set best ""
  set best_distance 1e9
  dict for {name spare} $::free_spares {
    lassign $spare spare_kind group xy
    if {$spare_kind ne $kind} {
      continue
    }
    set d 0.0
    set choice {}
    foreach {pin nets} $args {
      set nearest ""
      set nearest_distance 1e9
      foreach net $nets {
        set nd [net_distance $xy $net]
        if {$nd < $nearest_distance} {
          set nearest $net
          set nearest_distance $nd
        }
      }
      set d [expr {$d + $nearest_distance}]
      lappend choice $pin $nearest
    }
    foreach sink $sinks {
      set d [expr {$d + [distance $xy [pin_xy $sink]]}]
    }
    if {$d < $best_distance} {
      set best $name
      set best_distance $d
      set best_choice $choice
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind for $function"
  }
  dict unset ::free_spares $best
  set inst [$::block findInst $best]
  set ::new_gate_xy($output) [inst_xy $inst]
  set inputs {}
  foreach {pin net} $best_choice {
    connect $inst $pin $net
    lappend inputs "$pin $net"
  }
  set out_pin [output_pin $inst]
  connect $inst $out_pin $output
  foreach sink $sinks {
    connect [$sink getInst] [[$sink getMTerm] getName] $output
  }
  puts $::changes [format "%s\t%s\t%s\t%s\t%s %s\t%.2f\t%.2f\t%.2f" $best [[$inst getMaster] getName] $function \
    [join $inputs ", "] $out_pin $output $best_distance {*}$::new_gate_xy($output)]
  puts [format "eco: %-28s on %-22s %6.2f um" $function $best $best_distance]
  return $inst
}

proc iterm_of {inst_name pin} {
  [find_inst $inst_name] findITerm $pin
}

# Load GATE_OFF from the CTRL write, and clear it with the CTRL reset
map_gate "GATE_OFF load select" aoi22 eco_gate_off_hold {} \
  A1 $eco_nets(ctrl_select) A2 $eco_nets(wdata19_n) B1 $eco_nets(ctrl_select_n) B2 eco_gate_off_n
map_gate "GATE_OFF reset" and2 eco_gate_off_next [list [$flop findITerm D]] \
  A eco_gate_off_hold B $eco_nets(ctrl_reset_n)

# Read GATE_OFF at CTRL bit 19
lassign $eco_answer(19) answer_cell answer_pin answer_net
map_gate "CTRL read select" nand2 eco_ctrl_read_n {} A $eco_nets(page0_open) B $eco_nets(word1)
map_gate "CTRL bit 19 read" nor2 eco_gate_off_read {} A eco_ctrl_read_n B eco_gate_off_n
map_gate "read data bit 19" or2 eco_read_data_19 [list [iterm_of $answer_cell $answer_pin]] \
  A $answer_net B eco_gate_off_read

# Read REVISION 0x21 at STATUS bits 24 and 29
map_gate "STATUS read select" nor2 eco_status_read {} A $eco_nets(page0_open_n) B $eco_nets(word2_n)
foreach bit {24 29} {
  lassign $eco_answer($bit) answer_cell answer_pin answer_net
  map_gate "read data bit $bit" or2 eco_read_data_$bit [list [iterm_of $answer_cell $answer_pin]] \
    A $answer_net B eco_status_read
}

# Hold open each clock gate that GATE_OFF covers
if {[llength $covered] > 0} {
  map_gate "GATE_OFF true polarity" inv eco_gate_off {} A eco_gate_off_n
}
foreach unit $covered {
  lassign $eco_gate($unit) gate_inst gate_pin gate_net
  map_gate "$unit clock enable" or2 eco_${unit}_enable [list [iterm_of $gate_inst $gate_pin]] \
    A $gate_net B eco_gate_off
}

# Stitch the flop into a nearby clk_est hop
# A hop is the path from one flop's QN through any delay cells to the next flop's SI. The hop is chosen so that
# the new flop's clock arrival lies between those of its ends, and the old hop's delay stays on the side whose
# clock comes later.
set chains [open $::env(FEQ_SCAN_CHAINS)]
gets $chains
set previous_element ""
set previous_chain ""
set hops {}
while {[gets $chains line] >= 0} {
  lassign [split $line \t] chain position element kind domain
  if {$chain eq $previous_chain && $kind eq "flop" && $previous_kind eq "flop" && $domain eq "clk_est" \
      && $previous_domain eq "clk_est"} {
    lappend hops [list $chain $previous_element $element]
  }
  set previous_chain $chain
  set previous_element $element
  set previous_kind $kind
  set previous_domain $domain
}
close $chains

set flop_arrival [clock_arrival $flop]
set best_hop ""
set best_score 1e9
foreach hop $hops {
  lassign $hop chain from to
  set from_inst [find_inst $from]
  set to_inst [find_inst $to]
  set d [expr {[distance $flop_xy [inst_xy $from_inst]] + [distance $flop_xy [inst_xy $to_inst]]}]
  if {$d > 30.0} {
    continue
  }
  set late_in [expr {$flop_arrival - [clock_arrival $from_inst]}]
  set late_out [expr {[clock_arrival $to_inst] - $flop_arrival}]
  # Score the hop by its later side in ps and its wire in um, at about 1 ps a micron
  set score [expr {max($late_in, $late_out) + $d}]
  if {$score < $best_score} {
    set best_score $score
    set best_hop [list $chain $from_inst $to_inst $late_in $late_out $d]
  }
}
if {$best_hop eq ""} {
  error "eco: no clk_est scan hop within 30 um of the GATE_OFF flop"
}
lassign $best_hop chain from_inst to_inst late_in late_out hop_distance

# Walk the old hop from the next flop's SI back to the QN of the one before
set to_si [$to_inst findITerm SI]
set delay_cells {}
set net [$to_si getNet]
while {1} {
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  if {$inst eq $from_inst} {
    break
  }
  if {![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
    error "eco: hop into [$to_inst getName] passes [$inst getName] ([[$inst getMaster] getName])"
  }
  lappend delay_cells $inst
  set net [[$inst findITerm A] getNet]
}
set from_net [[$from_inst findITerm QN] getNet]
set delay_names [lmap inst $delay_cells {$inst getName}]
puts [format "eco: scan hop %s -> %s of chain %s, %d delay cells (%s), clock later by %.1f ps in and %.1f ps out" \
  [$from_inst getName] [$to_inst getName] $chain [llength $delay_cells] [join $delay_names] $late_in $late_out]

# Keep the old delay on the later side
if {[llength $delay_cells] == 0} {
  connect $flop SI [$from_net getName]
  connect $to_inst SI eco_gate_off_n
  set delay_side none
} elseif {$late_in >= $late_out} {
  connect $flop SI [[$to_si getNet] getName]
  connect $to_inst SI eco_gate_off_n
  set delay_side in
} else {
  set first [lindex $delay_cells end]
  connect $flop SI [$from_net getName]
  connect $first A eco_gate_off_n
  set delay_side out
}
connect $flop SE [[[$to_inst findITerm SE] getNet] getName]
puts $changes [format "%s\t%s\tscan hop\tSI from %s, SE from %s\tQN to %s/SI\t%.2f\t%.2f\t%.2f" [$flop getName] \
  [[$flop getMaster] getName] [$from_inst getName] [[[$to_inst findITerm SE] getNet] getName] [$to_inst getName] \
  $hop_distance {*}$flop_xy]
puts "eco: old hop delay kept on the $delay_side side"
close $changes

# List the nets to route again and write the patched database
set list_file [open $::env(FEQ_CHANGED_NETS) w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $list_file $name
}
close $list_file
puts "eco: [dict size $changed_nets] nets to route again"
write_db $::env(FEQ_EDIT_ODB)
write_def $::env(FEQ_EDIT_DEF)
