# Macro clock gates at one corner

set corner $::env(FEQ_CORNER)
puts "Macro clock gates of $::env(FEQ_ODB) at $corner"
set_thread_count $::env(FEQ_THREADS)

# Read the corner's cells and macros, the database, its parasitics and the functional constraints
# One corner a session, since several corners in one session give a divided clock the slow corner's latency. The
# parasitics come ahead of the constraints, as sign-off reads them, so each port budget finds its reference register.
foreach library $::env(FEQ_LIBS) {
  read_liberty $library
}
read_db $::env(FEQ_ODB)
read_spef $::env(FEQ_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FEQ_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set out [open $::env(FEQ_REPORT) w]
puts $out [join [list session $corner $::env(FEQ_ODB) $::env(FEQ_SPEF)] \t]
set counts {}
proc write_line {args} {
  puts $::out [join $args \t]
  dict incr ::counts [lindex $args 0]
}

# Clock buffers and delay cells, which a clock passes on its way from the root
proc clock_cell {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc macro_gate {inst} {
  regexp {^u_(snap_[ab][01]\.u_(write|read)_cg|avg_[ab]\.u_cg)\.u_icg$} [$inst getName]
}

# Walk back from a clock pin through buffers and delay cells, and through macro gates when asked
# Returns the first other driver as CELL/PIN, and the first clock gate passed or met on the way, the divider aside.
set divider u_clocks.u_est_cg.u_icg
proc clock_walk {iterm through_gates} {
  set gate "-"
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return [list unconnected $gate]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port [$net get1stBTerm]
      return [list [expr {$port eq "NULL" ? "undriven" : "port [$port getName]"}] $gate]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && $gate eq "-" && [$inst getName] ne $::divider} {
      set gate [$inst getName]
    }
    if {[clock_cell $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$through_gates && [macro_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName]/[[$driver getMTerm] getName] $gate]
    }
  }
  return [list loop $gate]
}

# Rising-edge arrival of each clock at a pin, early and late, from the clock's edge
set edge_time {}
foreach clock [all_clocks] {
  dict set edge_time [get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]
}
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]
        && [dict exists $::edge_time $clock]} {
      set time [dict get $::edge_time $clock]
      dict set found $clock [list [expr {$early - $time}] [expr {$late - $time}]]
    }
  }
  return $found
}

# Write the arrival of every register clock pin with its tree root
# Registers and macros make the domain figures, and the registers alone each tree's mean.
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set root [lindex [clock_walk $iterm 1] 0]
  dict for {clock times} [arrivals $pin] {
    write_line register [get_full_name $pin] $clock $root {*}[lmap time $times {format %.3f $time}]
  }
}

# Write each macro clock pin with its gate, its tree root and its arrival
# The macro inputs that a pin captures are those of its side: r* for rclk, w* for wclk, every input for clk.
set macros {}
foreach macro {a0 a1 b0 b1} {
  lappend macros u_snap_$macro.u_ram wclk {waddr_in* wdata_in* wmask_in* wen_in}
  lappend macros u_snap_$macro.u_ram rclk {raddr_in* ren_in}
}
foreach name {u_avg_a u_avg_b u_fft_ram0 u_fft_ram1} {
  lappend macros $name.u_ram clk {addr_in* wd_in* we_in ce_in}
}
foreach {macro_name pin_name inputs} $macros {
  set inst [$block findInst $macro_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    write_line macro $macro_name/$pin_name missing
    continue
  }
  lassign [clock_walk [$inst findITerm $pin_name] 1] root gate
  set times [arrivals [get_pins $macro_name/$pin_name]]
  if {[dict size $times] != 1} {
    write_line macro $macro_name/$pin_name "[dict size $times] clocks"
    continue
  }
  dict for {clock edge} $times {
    write_line macro $macro_name/$pin_name $clock $root $gate {*}[lmap time $edge {format %.3f $time}]
  }

  # Worst hold at the inputs that this pin captures
  set data_pins [get_pins [lmap input $inputs {string cat $macro_name/$input}]]
  set path [find_timing_paths -to $data_pins -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path] == 0} {
    write_line input_hold $macro_name/$pin_name none
  } else {
    set path [lindex $path 0]
    write_line input_hold $macro_name/$pin_name [format %.3f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }
}

# Write each clock gate: its clock arrival and the setup and hold of its enable
# Setup is judged at the slow corner and hold at the fast one, but both are written at each.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set root [lindex [clock_walk [$inst findITerm CLK] 0] 0]
  set times [arrivals [get_pins $name/CLK]]
  set clock [lindex [dict keys $times] 0]
  set edge [expr {$clock eq "" ? {- -} : [lmap time [dict get $times $clock] {format %.3f $time}]}]
  set enable [list]
  foreach side {max min} {
    set path [find_timing_paths -to [get_pins $name/ENA] -path_delay $side -group_path_count 1]
    if {[llength $path] == 0} {
      lappend enable none -
    } else {
      set path [lindex $path 0]
      lappend enable [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]]
    }
  }
  write_line gate $name [expr {$clock eq "" ? "none" : $clock}] $root {*}$edge {*}$enable
}

# Write the register pairs that cross between clk_dsp and clk_est
# The timer returns about one path an endpoint, so the starts of each crossing endpoint come from its fan-in, and
# the report keeps those that the other clock clocks.
foreach {from to} {clk_dsp clk_est clk_est clk_dsp} {
  set ends {}
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1000] {
    set end [get_property $path_end endpoint]
    if {![get_property $end is_port]} {
      dict set ends [get_full_name $end] [get_full_name [$end instance]]
    }
  }
  dict for {end_pin end_inst} $ends {
    set starts {}
    foreach start [get_fanin -to [get_pins $end_pin] -startpoints_only -flat] {
      if {![get_property $start is_port]} {
        dict set starts [get_full_name [$start instance]] 1
      }
    }
    foreach start [dict keys $starts] {
      write_line pair $from $start $to $end_inst
    }
  }
}

# Close with the count of each kind of line, so that a report cut off shows
puts $out [join [concat end $counts] \t]
close $out
puts "Macro clock gates written to $::env(FEQ_REPORT): [join $counts { }]"
