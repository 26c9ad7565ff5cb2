# Clock arrival at every register and macro

source [file join [file dirname [info script]] read_layout.tcl]
set out [open $::env(FEQ_OUT) w]
puts $out "tree_built\t$::clock_tree_built"
puts $out "parasitics\t$parasitics"
puts $out "sinks\t$sinks\t$unbuffered\t$widest_net\t$widest_count"
if {!$::clock_tree_built} {
  puts "No built clock tree: $unbuffered of $sinks clock pins on nets without a tree buffer"
  close $out
  exit 0
}

# Time the divider gate in shift as a plain gate
# The timer passes no edge through a clock gate whose test enable is held at 1, so the clk_est registers would get no
# scan_clk arrival. The gate's own delay is the same with the enable free.
if {$mode eq "shift"} {
  set_case_analysis 0 [get_pins -hierarchical *u_est_cg*/SE]
}

# Collect the clock pins of the flops, the macros and the clock gates
set clock_pins [all_registers -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      lappend clock_pins $pin
    }
  }
}

# Write the latency of the active edge at each pin, early and late
set edge_time {}
foreach clock [all_clocks] {
  lassign [$clock waveform] rise fall
  dict set edge_time "[get_name $clock] ^" [sta::time_sta_ui $rise]
  dict set edge_time "[get_name $clock] v" [sta::time_sta_ui $fall]
}
set written 0
foreach pin $clock_pins {
  set inst [$pin instance]
  set inst_name [get_full_name $inst]
  set pin_name [get_property $pin lib_pin_name]
  set master [get_property $inst ref_name]
  set kind [expr {$master in $macro_masters ? "macro" : [string match ICG* $master] ? "gate" : "register"}]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set latencies {}
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) ([v^])\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock edge early late]} {
      continue
    }
    set time [dict get $edge_time "$clock $edge"]
    dict set latencies $clock $edge [list [expr {$early - $time}] [expr {$late - $time}]]
  }
  dict for {clock edges} $latencies {
    set edge [expr {[dict exists $edges ^] ? "^" : "v"}]
    lassign [dict get $edges $edge] early late
    puts $out [join [list pin $inst_name $pin_name $kind $clock $edge $early $late] "\t"]
    incr written
  }
}
puts "Clock arrival written for $written of [llength $clock_pins] pins"

# Write the register pairs that cross between clk_dsp and clk_est
if {$mode eq "func" && [info exists ::env(FEQ_PAIRS)]} {
  set pairs 0
  foreach {from to} {clk_dsp clk_est clk_est clk_dsp} {
    set path_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
    foreach path_end $path_ends {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      if {![get_property $start is_port] && ![get_property $end is_port]} {
        puts $out [join [list pair $from [get_full_name [$start instance]] $to [get_full_name [$end instance]]] "\t"]
        incr pairs
      }
    }
  }
  puts "Crossing pairs written: $pairs"
}
close $out
