# Timing of one mode at one corner at a speed grade

set mode $::env(FEQ_MODE)
set corner $::env(FEQ_CORNER)
set period $::env(FEQ_DSP_PERIOD_PS)
puts "Grade timing of $::env(FEQ_ODB), mode $mode at $corner, clk_dsp period $period ps"
set_thread_count $::env(FEQ_THREADS)

# Read the corner's cells and macros, the database and its parasitics
# One corner a session, since several corners in one session give a divided clock the slow corner's latency.
foreach library $::env(FEQ_LIBS) {
  read_liberty $library
}
read_db $::env(FEQ_ODB)

# Read the parasitics and the mode's sign-off constraints on the built trees
# A placed database has no tree and no routes, so it is timed with ideal clocks and placement parasitics.
set placed [expr {$::env(FEQ_SPEF) eq ""}]
proc read_parasitics {} {
  if {$::placed} {
    estimate_parasitics -placement
  } else {
    read_spef $::env(FEQ_SPEF)
  }
}
if {$placed} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_sdc $::env(FEQ_SDC)
  read_parasitics
} else {
  # Read the parasitics first, as sign-off and the flow's report do. The constraints take each port budget's
  # reference register from the clock arrivals when they are read, and without the wires they pick another
  # one, whose arrival moved the shift hold at scan_out by 25 ps.
  read_parasitics
  set ::clock_tree_built 1
  read_sdc $::env(FEQ_SDC)
  set_propagated_clock [all_clocks]
}

# Declare unknown every clock gate enable that the mode holds at 1
# The kit's Liberty makes the timer stop the clock at a gate whose enable is a constant 1, although the gate is
# open then, so the registers behind it would go untimed.
foreach clock_out [get_pins -hierarchical */GCLK] {
  set gate [get_full_name [get_cells -of_objects $clock_out]]
  foreach name {ENA SE} {
    if {[sta::pin_sim_logic_value [get_pins $gate/$name]] eq "1"} {
      set_logic_dc [get_pins $gate/$name]
      puts "Clock gate enable $gate/$name held at 1, declared unknown"
    }
  }
}

# Times of a path end in ps
proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# Name of a path end's clock, none for an unclocked end
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

# Centre of an instance or port in um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc place_of {pin} {
  global block dbu
  if {[get_property $pin is_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[$block findInst [get_full_name [get_property $pin instance]]] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Write one line a path: slack, clocks, ends, latencies and the delay of cells and wires
# Point arrivals count from the launching edge, and the path end's arrival adds that edge's time.
proc write_path {out tag check path} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set points [get_property $path points]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  set launch_time [expr {[ps [$path data_arrival_time]] - $last}]
  set capture_time [ps [$path target_clk_time]]
  set launch_clock [clock_name [$path startpoint_clock]]
  set capture_clock [clock_name [$path endpoint_clock]]

  # Clock latency at both ends, none on a bound that ignores it
  set launch_latency 0.0
  set capture_latency 0.0
  set crpr 0.0
  if {![$path is_path_delay]} {
    set capture_latency [expr {[ps [$path target_clk_arrival]] - $capture_time}]
    set crpr [expr {$check eq "setup" ? [ps [$path crpr]] : -[ps [$path crpr]]}]
    if {![get_property $start is_port] && !$::placed} {
      set pins [[$path path] pins]
      set clock_pin [lindex $pins [lsearch -exact $pins $start]+1]
      set edge [expr {[string match DLL* [get_property [get_property $start instance] ref_name]] ? "fall" : "rise"}]
      set launch_latency [get_property $clock_pin arrival_${side}_$edge]
    }
  }
  set start_delay [expr {$first - $launch_latency}]

  # Split the data path into cells and wires, and sum the cells by master
  set cell 0.0
  set wire 0.0
  set hold_cells 0.0
  set stages 0
  set masters {}
  set delays {}
  set previous $first
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      set wire [expr {$wire + $step}]
      continue
    }
    set master [get_property [get_property $pin instance] ref_name]
    set cell [expr {$cell + $step}]
    incr stages
    dict incr masters $master
    dict set delays $master [expr {[dict exists $delays $master] ? [dict get $delays $master] + $step : $step}]
    if {[string match HB* $master]} {
      set hold_cells [expr {$hold_cells + $step}]
    }
  }
  set ranked [lsort -real -decreasing -index 1 [lmap {master count} $masters { list $master [dict get $delays $master] $count }]]
  set main [join [lmap entry [lrange $ranked 0 2] { format "%s*%d=%.1f" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1] }] ,]
  if {$main eq ""} {
    set main "none"
  }

  # Take setup or hold time and uncertainty from the required time, with the pessimism removed as a credit
  set required [ps [$path data_required_time]]
  set margin [ps [$path margin]]
  if {$check eq "setup"} {
    set uncertainty [expr {$capture_time + $capture_latency + $crpr - $margin - $required}]
  } else {
    set uncertainty [expr {$required - $capture_time - $capture_latency + $crpr - $margin}]
  }
  lassign [place_of $start] x0 y0
  lassign [place_of $end] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  puts $out [join [list $tag $check [format %.2f [get_property $path slack]] [$path path_group_name] \
    $launch_clock $capture_clock [get_full_name $start] [get_full_name $end] \
    [format %.2f [expr {$capture_time - $launch_time}]] [format %.2f $launch_latency] [format %.2f $capture_latency] \
    [format %.2f $crpr] [format %.2f $start_delay] [format %.2f $cell] [format %.2f $wire] [format %.2f $hold_cells] $margin \
    [format %.2f $uncertainty] $stages [format %.1f $distance] [format %.1f $x0] [format %.1f $x1] $main] \t]
}

# Write the worst path of every endpoint, or of those that the options choose
proc write_paths {out tag check args} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set count 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
      -sort_by_slack {*}$args] {
    write_path $out $tag $check $path
    incr count
  }
  return $count
}

# Count cells by threshold voltage as the project's share does, without taps, fill, decap, spare cells and macros
proc slvt_count {} {
  global block
  set cells 0
  set slvt 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || \
        [string match spare_* [$instance getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  list $cells $slvt
}

# Swap cells to their SLVT twins, leaving out registers, clock gates, macros, clock cells and hold delay cells
proc swap_to_slvt {instances} {
  set swapped {}
  foreach instance $instances {
    set master [get_property $instance ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(?:R|L)$} $master -> stem] || [string match HB* $master]} {
      continue
    }
    if {[get_property $instance is_sequential] || [get_property $instance is_clock_gate] || \
        [get_property $instance is_macro]} {
      continue
    }
    set twin [get_lib_cells -quiet */${stem}SL]
    if {$twin eq "" || [catch {replace_cell $instance $twin} done] || !$done} {
      continue
    }
    lappend swapped [get_full_name $instance]
  }
  return $swapped
}

# Data cells of the failing setup paths, each endpoint's worst path
proc failing_cells {} {
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output" || [get_property $pin is_clock]} {
        continue
      }
      dict set found [get_full_name [get_property $pin instance]] 1
    }
  }
  return [dict keys $found]
}

# Worst slack, total negative slack and failing endpoints of setup
proc setup_summary {} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq ""} {
      set worst $slack
    }
    set total [expr {$total + $slack}]
    incr failing
  }
  if {$worst eq ""} {
    set worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
  }
  list [format %.2f $worst] [format %.2f $total] $failing
}

set out [open $::env(FEQ_REPORT) w]
puts $out [join [list session $mode $corner $period $::env(FEQ_ODB) $::env(FEQ_SPEF)] \t]
set counts {}

# Write setup at the slow corner and hold at the fast one, at every endpoint
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
dict set counts endpoint [write_paths $out endpoint $check]

# Write every converter input register
if {$mode eq "func"} {
  set converter_inputs [get_ports {conv_a_data[*] conv_b_data[*]}]
  dict set counts converter [write_paths $out converter $check -from $converter_inputs]
}

# Write the east-west bus from its bus_data end, since the reset reaches chan_data too and may be worse there
if {$mode eq "func"} {
  set bus_registers [get_cells {u_fir_a.bus_* u_fir_b.bus_*}]
  set output_registers [get_pins {u_fir_a.chan_*/D u_fir_b.chan_*/D}]
  dict set counts bus [write_paths $out bus $check -from $bus_registers -to $output_registers]
}

# Keep the worst paths of each group in full, before any trial
report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $::env(FEQ_PATHS)

# Try the SLVT twins of every cell on the failing setup paths, in this session only
# Each round swaps the cells of the worst path at every failing endpoint and times again, until no failing path
# has a cell left to swap. The fast corner takes the slow corner's list and times hold with it.
if {$mode eq "func" && [info exists ::env(FEQ_SWAP_LIST)]} {
  lassign [slvt_count] cells slvt_before
  set swapped {}
  if {$check eq "setup"} {
    set round 0
    while {$round < 8} {
      incr round
      set failing [failing_cells]
      set new {}
      if {[llength $failing]} {
        set new [swap_to_slvt [get_cells $failing]]
      }
      read_parasitics
      lappend swapped {*}$new
      puts $out [join [list swap $round [llength $new] [llength $swapped] {*}[setup_summary]] \t]
      dict incr counts swap
      puts "SLVT round $round: [llength $new] cells swapped, [llength $swapped] in all"
      if {![llength $new]} {
        break
      }
    }
    set list [open $::env(FEQ_SWAP_LIST) w]
    puts $list [join $swapped \n]
    close $list
  } else {
    set list [open $::env(FEQ_SWAP_LIST) r]
    set names [split [string trim [read $list]] \n]
    close $list
    set swapped [swap_to_slvt [get_cells $names]]
    read_parasitics
    if {[llength $swapped] != [llength $names]} {
      error "[llength $swapped] of the [llength $names] cells of $::env(FEQ_SWAP_LIST) could be swapped"
    }
  }
  lassign [slvt_count] cells slvt_after
  puts $out [join [list share $cells $slvt_before $slvt_after [llength $swapped]] \t]
  dict set counts share 1
  dict set counts swapped [write_paths $out swapped $check]
}

# Close with the count of each kind of line, so that a report cut off shows
puts $out [join [list end {*}$counts] \t]
close $out
puts "Grade timing written to $::env(FEQ_REPORT)"
