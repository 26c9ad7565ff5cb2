# Gated macro clock pins

set platform $::env(PLATFORM_DIR)
puts "Checking the macro clock gates of $::env(FEQ_DEF)"

# Read the kit, the macros and the layout
# A layout that does not read is a failure, never an empty pass.
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(FEQ_DEF)
} message]} {
  puts "FAIL database           $::env(FEQ_DEF) not read: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "FAIL database           $::env(FEQ_DEF) holds no cells"
  exit 1
}

# Name the head, the macro pins and the gate that each must sit behind
set dsp_mux u_clocks.u_dsp_mux.u_mux
set divider u_clocks.u_est_cg.u_icg
set unit_gate u_fft_cg.u_icg
set expected {}
foreach macro {a0 a1 b0 b1} {
  lappend expected [list u_snap_$macro.u_ram wclk u_snap_$macro.u_write_cg.u_icg clk_dsp]
  lappend expected [list u_snap_$macro.u_ram rclk u_snap_$macro.u_read_cg.u_icg clk_est]
}
foreach input {a b} {
  lappend expected [list u_avg_$input.u_ram clk u_avg_$input.u_cg.u_icg clk_est]
}
foreach store {0 1} {
  lappend expected [list u_fft_ram$store.u_ram clk u_fft_cg.u_icg clk_est]
}

# Clock buffers and delay cells, the only cells a gated clock may pass
proc clock_cell {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Buffers and inverters, which a test enable may pass in pairs
proc enable_cell {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# The one driver of a net: an output pin, an input port, or a fault
proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list pin [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port [$bterm getName] ""]
    }
  }
  if {[llength $drivers] != 1} {
    return [list fault "[llength $drivers] drivers on [$net getName]" ""]
  }
  return [lindex $drivers 0]
}

# Walk back from an input pin through the cells that a filter passes, to the first other driver
# Returns the driver's kind, its cell or port name, its pin, the count of cells passed and of inverters among them.
proc source_of {iterm {filter clock_cell}} {
  set passed 0
  set inverted 0
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      return [list fault "unconnected" "" $passed $inverted]
    }
    lassign [net_driver $net] kind object pin
    if {$kind ne "pin"} {
      return [list $kind $object $pin $passed $inverted]
    }
    if {![$filter $object]} {
      return [list pin [$object getName] $pin $passed $inverted]
    }
    incr passed
    if {[string match INV* [[$object getMaster] getName]]} {
      incr inverted
    }
    if {$passed > 200} {
      return [list fault "a loop of buffers" "" $passed $inverted]
    }
    set input [$object findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
}

# Walk forward from an output pin through buffers and delay cells, to every other load
proc loads_of {iterm} {
  set loads {}
  set queue [list [$iterm getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[clock_cell $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend loads "[$inst getName]/[[$load getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads "port [$bterm getName]"
    }
  }
  return $loads
}

# Describe a source as read
proc source_text {source} {
  lassign $source kind object pin passed
  switch -- $kind {
    pin {return "$object/$pin"}
    port {return "port $object"}
    default {return $object}
  }
}

# Find the head
# clk_dsp enters at its mux, and clk_est leaves the divider gate, whose clock is the clk_dsp root.
set head_faults {}
set mux [$block findInst $dsp_mux]
if {$mux eq "NULL"} {
  lappend head_faults "no clock mux $dsp_mux"
} else {
  set on_pin 0
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [lindex [source_of $iterm] 0] eq "port" && [lindex [source_of $iterm] 1] eq "clk_dsp"} {
      set on_pin 1
    }
  }
  if {!$on_pin} {
    lappend head_faults "$dsp_mux takes no input from the port clk_dsp"
  }
}
set divider_cell [$block findInst $divider]
if {$divider_cell eq "NULL"} {
  lappend head_faults "no divider gate $divider"
} else {
  set source [source_of [$divider_cell findITerm CLK]]
  if {[source_text $source] ne "$dsp_mux/Y"} {
    lappend head_faults "$divider clocked from [source_text $source], not the clk_dsp root"
  }
}
set failures 0
if {[llength $head_faults] > 0} {
  puts "FAIL clock head         [join $head_faults {; }]"
  incr failures
}

# Check each macro clock pin behind its own gate, and each gate on its domain's ungated tree and on scan_en
set roots [dict create clk_dsp $dsp_mux/Y clk_est $divider/GCLK]
foreach entry $expected {
  lassign $entry macro_name pin_name gate_name domain
  set faults {}
  set text ""
  set macro [$block findInst $macro_name]
  set iterm [expr {$macro eq "NULL" ? "NULL" : [$macro findITerm $pin_name]}]
  set gate [$block findInst $gate_name]
  if {$iterm eq "NULL"} {
    lappend faults "no macro clock pin"
  } elseif {[$iterm getNet] eq "NULL"} {
    lappend faults "pin unconnected"
  }
  if {$gate eq "NULL"} {
    lappend faults "no gate $gate_name"
  } elseif {![string match ICG* [[$gate getMaster] getName]]} {
    lappend faults "$gate_name is a [[$gate getMaster] getName], no clock gate"
  }
  if {[llength $faults] == 0} {
    set pin_source [source_of $iterm]
    set gate_source [source_of [$gate findITerm CLK]]
    set enable_source [source_of [$gate findITerm SE] enable_cell]
    if {[source_text $pin_source] ne "$gate_name/GCLK"} {
      lappend faults "pin driven by [source_text $pin_source], not its gate"
    }
    set loads [loads_of [$gate findITerm GCLK]]
    if {$gate_name ne $unit_gate && $loads ne [list $macro_name/$pin_name]} {
      lappend faults "gate drives [llength $loads] loads[expr {[llength $loads] ? ": [lrange $loads 0 3]" : ""}]"
    }
    if {[source_text $gate_source] ne [dict get $roots $domain]} {
      lappend faults "gate clocked from [source_text $gate_source], not the ungated $domain tree"
    }
    if {[source_text $enable_source] ne "port scan_en" || [lindex $enable_source 4] % 2} {
      lappend faults "test enable from [source_text $enable_source] through [lindex $enable_source 4] inverters, not scan_en"
    }
    set text [format "behind %s through %d cells, gate on %s through %d cells, test enable scan_en" \
      $gate_name [lindex $pin_source 3] $domain [lindex $gate_source 3]]
  }
  if {[llength $faults] > 0} {
    puts [format "FAIL %-23s %s" $macro_name/$pin_name [join $faults {; }]]
    incr failures
  } else {
    puts [format "PASS %-23s %s" $macro_name/$pin_name $text]
  }
}

puts "check_gated_clocks: [expr {$failures ? "$failures items failed" : "every pin passed"}]"
exit [expr {$failures ? 1 : 0}]
