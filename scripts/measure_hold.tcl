# Hold buffers and hold slack

source [file join [file dirname [info script]] read_layout.tcl]
set out [open $::env(FEQ_OUT) w]
puts $out "tree_built\t$::clock_tree_built"
puts $out "parasitics\t$parasitics"

# Write the worst hold slack of each clock
set clocks [expr {$mode eq "func" ? {clk_dsp clk_est pclk} : {scan_clk}}]
foreach clock $clocks {
  set path_end [find_timing_paths -path_delay min -path_group $clock -group_path_count 1]
  if {[llength $path_end] == 0} {
    puts $out "slack\t$clock\t\t"
    continue
  }
  set endpoint [get_full_name [get_property $path_end endpoint]]
  puts $out "slack\t$clock\t[get_property $path_end slack]\t$endpoint"
}
puts $out "slack\tany check\t[sta::time_sta_ui [sta::worst_slack_cmd min]]\t"
puts "Hold slack written for $clocks"
if {$mode ne "func"} {
  close $out
  exit 0
}

# Find the standard cells and the hold buffers
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set spare_area 0.0
set spare_count 0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set delay_cell [regexp {^HB[1-4]xp67_} [$master getName]]
  set repair_buffer [expr {[regexp {^hold[0-9]+$} [$inst getName]]
                           && [get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]}]
  if {$delay_cell || $repair_buffer} {
    dict set buffers [$inst getName] $area
  }
}
puts $out "cells\t$cell_area\t$cell_count"
puts $out "spares\t$spare_area\t$spare_count"
puts "Standard cells $cell_count, hold buffers [dict size $buffers]"

# Group chained hold buffers into trees from the first one
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc passes_through {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

# Clocks of the data that arrive at a pin, from the timer's arrivals
proc arrival_clocks {pin} {
  with_output_to_variable text [list report_arrival $pin]
  set clocks {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) [v^]\) r (-?[0-9.]+):} $line -> clock] && $clock ni $clocks} {
      lappend clocks $clock
    }
  }
  return [lsort $clocks]
}

# Clocks that reach the clock pin of a register
proc register_clocks {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return {}
  }
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {[llength $pin] == 0} {
    return {}
  }
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

set roots {}
foreach name [dict keys $buffers] {
  set net [input_net [$block findInst $name]]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![dict exists $buffers [[$driver getInst] getName]]} {
    lappend roots $name
  }
}

# Unset scan_en, so hops into scan inputs are timed on their functional clocks
unset_case_analysis [get_ports scan_en]

# Trace each tree forward to the pins it serves and back to its source
# Paths are not enumerated through each tree, which took hours on the routed layout.
set assigned {}
foreach root $roots {
  if {[dict exists $assigned $root]} {
    continue
  }
  set members {}
  set sinks {}
  set sink_clocks {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    if {[dict exists $buffers $name]} {
      if {[dict exists $assigned $name]} {
        continue
      }
      dict set assigned $name 1
      lappend members $name
    }
    set net [output_net [$block findInst $name]]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $buffers [$load getName]] || [passes_through $load]} {
        lappend queue [$load getName]
        continue
      }
      if {[[$load getMaster] isBlock]} {
        lappend sinks "macro:[$load getName]/$pin"
      } elseif {$pin eq "SI"} {
        lappend sinks "scan:[$load getName]/$pin"
      } elseif {[$load findITerm CLK] ne "NULL"} {
        lappend sinks "register:[$load getName]/$pin"
      } else {
        lappend sinks "logic:[$load getName]/$pin"
      }
      foreach clock [register_clocks $load] {
        if {$clock ni $sink_clocks} {
          lappend sink_clocks $clock
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks "port:[$bterm getName]"
    }
  }

  # Find the ports behind the tree, through at most four levels of logic
  set source_ports {}
  set level [list [input_net [$block findInst $root]]]
  for {set depth 0} {$depth <= 4 && [llength $level] > 0} {incr depth} {
    set next {}
    foreach net $level {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] ni $source_ports} {
          lappend source_ports [$bterm getName]
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set level $next
  }

  set area 0.0
  foreach name $members {
    set area [expr {$area + [dict get $buffers $name]}]
  }
  set source_clocks [arrival_clocks [get_pins $root/A]]
  puts $out [join [list tree $root [llength $members] $area [join $sinks " "] [join $source_ports " "] \
    [join $source_clocks " "] [join [lsort $sink_clocks] " "]] "\t"]
}
close $out
puts "Hold buffer trees written: [llength $roots]"
