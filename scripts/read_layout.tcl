# Layout and timing views for the checks

set platform $::env(PLATFORM_DIR)
set corner $::env(FEQ_CORNER)
set mode $::env(FEQ_MODE)
set def_file $::env(FEQ_DEF)
set work_dir [file dirname $::env(FEQ_OUT)]
puts "Reading $def_file at $corner, mode $mode"

if {![file exists $def_file]} {
  puts "ERROR no database at $def_file"
  exit 1
}

# Read the kit and the macros
# The cells' Liberty goes first, since the first file read sets the units (ps and fF) and the macros' is in ns and pF.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $def_file
set block [ord::get_db_block]
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# Extract a routed layout, estimate a placed one
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set parasitics "extracted"
  puts "Parasitics extracted from the routed wires"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work_dir/$mode.$corner.spef
  read_spef $work_dir/$mode.$corner.spef
} else {
  # The trees are estimated on M5, as they are built.
  set parasitics "estimated from placement"
  puts "Parasitics estimated from placement, clock wires on M5"
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Find whether a clock tree drives the registers and macros
set sinks 0
set unbuffered 0
set widest_net ""
set widest_count 0
set net_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [$mterm getName]
    if {!([$master isBlock] && $name in {clk wclk rclk}) && $name ne "CLK"} {
      continue
    }
    if {[string match ICG* [$master getName]]} {
      continue
    }
    dict incr net_sinks [[$iterm getNet] getName]
  }
}
dict for {net_name count} $net_sinks {
  incr sinks $count
  set driver [[$block findNet $net_name] getFirstOutput]
  set buffered 0
  if {$driver ne "NULL"} {
    set cell [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]]
    if {[llength $cell] > 0} {
      set cell [lindex $cell 0]
      set buffered [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
    }
  }
  if {!$buffered} {
    incr unbuffered $count
    if {$count > $widest_count} {
      set widest_count $count
      set widest_net $net_name
    }
  }
}
set ::clock_tree_built [expr {$sinks > 0 && $unbuffered == 0}]
puts "Clock sinks $sinks, $unbuffered of them on nets without a tree buffer"

# Read the mode's constraints, which derate the macros by corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
read_sdc [file join [pwd] constraints feq_$mode.sdc]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
