# Floorplan and scan check

set platform $::env(PLATFORM_DIR)
set config_file [expr {[info exists ::env(FEQ_CONFIG)] ? $::env(FEQ_CONFIG) : "flow/config.mk"}]
puts "Checking $::env(FEQ_DEF) against $config_file"

# Read the kit, the macros and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FEQ_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {item passed text} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
  if {!$passed} {
    incr failures
  }
}

# Reason that the pending list gives for a key, or an empty string
proc pending_reason {key} {
  set path [expr {[info exists ::env(FEQ_PENDING)] ? $::env(FEQ_PENDING) : "signoff/pending"}]
  if {![file exists $path]} {
    return ""
  }
  set file [open $path]
  set reason ""
  foreach line [split [read $file] "\n"] {
    # Take the key as plain text, since a reason may quote a message in double quotes
    if {[regexp {^(\S+)} $line -> first] && $first eq $key} {
      set reason [string trim [string range [string trim $line] [string length $key] end]]
    }
  }
  close $file
  return $reason
}

proc microns {value} {
  global dbu
  format %.2f [expr {double($value) / $dbu}]
}

# Read the flow's settings
set settings {}
set config [open $config_file]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Utilization at the start and after placement
set target_pct 54.0
set synth_area ""
set cells_report [open $::env(FEQ_SYNTH_AREA)]
foreach line [split [read $cells_report] "\n"] {
  regexp {Chip area for module .*: ([0-9.]+)} $line -> synth_area
}
close $cells_report
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$synth_area eq ""} {
  result utilization 0 "no synthesized area in $::env(FEQ_SYNTH_AREA)"
} else {
  set start_pct [expr {100 * $synth_area / $core_area}]
  set text [format "starting %.2f%% (synthesized %.0f um2 over a core of %.0f um2), target %.0f%%" $start_pct $synth_area \
    $core_area $target_pct]
  set reason [pending_reason floorplan-utilization]

  # A miss that signoff/pending lists under floorplan-utilization stands as open, and a listed row with no miss fails
  if {abs($start_pct - $target_pct) <= 1.0} {
    result utilization [expr {$reason eq ""}] [expr {$reason eq "" ? $text : "$text; signoff/pending lists floorplan-utilization: remove that row"}]
  } elseif {$reason ne ""} {
    puts [format "%-4s %-22s %s" OPEN utilization "$text; listed in signoff/pending: $reason"]
    incr ::opens
  } else {
    result utilization 0 $text
  }
}
set placed_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    continue
  }
  set placed_area [expr {$placed_area + $area}]
}
set placed_pct [expr {100 * $placed_area / $core_area}]
result utilization [expr {$placed_pct <= 68.0}] [format "placed %.1f%%, at most 68%% to leave room for the clock tree and hold repair" $placed_pct]

# Macros flush with the north or south core edge, pins facing a kept-out channel
set channel_width 5.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result macros [expr {[llength $macros] == 8}] "[llength $macros] macros, 8 planned"
set blockages [$block getBlockages]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set flush [expr {[$box yMax] == [$core yMax] || [$box yMin] == [$core yMin]}]
  result "macro edge" $flush "$name spans y [microns [$box yMin]] to [microns [$box yMax]], flush with the core edge"

  # The masters' pins lie on their west side, so MY and R180 turn them east
  set orient [$inst getOrient]
  set facing [expr {$orient in {MY R180} ? "east" : "west"}]
  if {$facing eq "west"} {
    set channel_low [expr {[$box xMin] - round($channel_width * $dbu)}]
    set channel_high [$box xMin]
  } else {
    set channel_low [$box xMax]
    set channel_high [expr {[$box xMax] + round($channel_width * $dbu)}]
  }
  set inside [expr {$channel_low >= [$core xMin] && $channel_high <= [$core xMax]}]
  result "macro orientation" [expr {$inside && $orient in {R0 MY MX R180}}] \
    "$name $orient, pins face $facing into the core"

  set kept_out 0
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area xMin] <= $channel_low && [$area xMax] >= $channel_high
        && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set kept_out 1
    }
  }
  result "pin channel" $kept_out "$name has a soft blockage of $channel_width um on its pin side"
}
set shared_columns {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare [$inst getName] [$other getName]] < 0
        && [$box getDY] >= 40 * $dbu && [$other_box getDY] >= 40 * $dbu
        && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]} {
      lappend shared_columns "[$inst getName]/[$other getName]"
    }
  }
}
result "macro columns" [expr {[llength $shared_columns] == 0}] \
  "[llength $shared_columns] columns hold two 42 um macros [lrange $shared_columns 0 3]"
set row_overlaps 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]
        && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      incr row_overlaps
    }
  }
}
result "macro keep-out" [expr {$row_overlaps == 0}] "$row_overlaps rows run under a macro"

# Pin sides
set sides {
  west {conv_a_data* conv_b_data* clk_dsp rst_dsp_n}
  east {chan_a_data* chan_b_data* chan_a_swap chan_b_swap}
  south {apb_* pclk presetn scan_*}
}
dict for {side patterns} $sides {
  set wrong {}
  set count 0
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr count
      set box [$bterm getBBox]
      set on_side [dict get {west 0 east 0 south 0} $side]
      switch $side {
        west {set on_side [expr {[$box xMin] == [$die xMin]}]}
        east {set on_side [expr {[$box xMax] == [$die xMax]}]}
        south {set on_side [expr {[$box yMin] == [$die yMin]}]}
      }
      if {!$on_side} {
        lappend wrong [$bterm getName]
      }
    }
  }
  result "pin side" [expr {$count > 0 && [llength $wrong] == 0}] \
    "$side: $count pins, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach name {clk_dsp rst_dsp_n} {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  result "pin side" [expr {abs($centre - $middle) <= [$die dy] / 6}] \
    "$name at y [microns $centre], in the middle third of the west edge"
}

# Output registers inside their region and within reach of their pins
set output_reach 5.0
set output_ports 0
set output_registers 0
set outside {}
set far {}
set farthest 0.0
foreach bterm [$block getBTerms] {
  if {![string match chan_* [$bterm getName]]} {
    continue
  }
  incr output_ports
  set net [$bterm getNet]
  set register ""
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      set register $inst
      break
    }
    set input [$inst findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  if {$register eq ""} {
    lappend outside "[$bterm getName] (no register)"
    continue
  }
  incr output_registers

  set box [$register getBBox]
  set inside 0
  set group [$register getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    foreach area [[$group getRegion] getBoundaries] {
      if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
        set inside 1
      }
    }
  }
  if {!$inside} {
    lappend outside [$register getName]
  }

  set pin [$bterm getBBox]
  set distance [expr {(abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) \
    + abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax])) / 2.0 / $dbu}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $output_reach} {
    lappend far [format "%s %.2f um" [$bterm getName] $distance]
  }
}
result "output registers" [expr {$output_ports > 0 && $output_registers == $output_ports && [llength $outside] == 0 && [llength $far] == 0}] \
  [format "%d of %d channelizer pins driven from a register, %d registers outside their region %s, %d beyond %.1f um of their pin %s, farthest %.2f um" \
    $output_registers $output_ports [llength $outside] [lrange $outside 0 3] [llength $far] $output_reach [lrange $far 0 3] $farthest]

# Scan chains, traced from each scan input through buffers, scan flops and lockup latches
set chain_count 16
set chain_limit 700
set first_stage_pattern *_sync.stage1*

# Find the domain of a clock pin: the clk_est divider gate, or the port behind the clock muxes
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[$net get1stBTerm] eq "NULL" ? "none" : [[$net get1stBTerm] getName]}]
    }
    set cell [$driver getInst]
    if {[string match u_clocks.u_est_cg.* [$cell getName]]} {
      return clk_est
    }
    switch -glob [[$cell getMaster] getName] {
      ICG* {set net [[$cell findITerm CLK] getNet]}
      AO22* {set net [[$cell findITerm A1] getNet]}
      BUF* - INV* - HB* {set net [[$cell findITerm A] getNet]}
      default {return "none"}
    }
  }
  return "none"
}

proc is_latch {inst} {
  expr {[string match DLL* [[$inst getMaster] getName]] || [string match DHL* [[$inst getMaster] getName]]}
}

# Find the next chain element on a net, through buffers and inverter pairs
proc chain_next {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {$pin eq "D" && [is_latch $inst]} {
        return [list latch $inst]
      }
      if {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } else {
    dict set scan_flops $inst [clock_root $inst]
  }
}
set total [dict size $scan_flops]
set chains {}
set on_chain {}
set wrong_ends {}
set loops 0
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![string match scan_in* $bterm]} {
    continue
  }
  set chain {}
  set element [chain_next [[$block findBTerm $bterm] getNet]]
  while {[llength $element] > 0 && [lindex $element 0] ne "port"} {
    lassign $element kind inst
    if {[dict exists $on_chain $inst]} {
      incr loops
      break
    }
    dict set on_chain $inst 1
    lappend chain $element
    set element [chain_next [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]]
  }
  if {[lindex $element 1] ne [string map {scan_in scan_out} $bterm]} {
    lappend wrong_ends "$bterm to [expr {[llength $element] ? [lindex $element 1] : "nothing"}]"
  }
  lappend chains $chain
}

# Count, length and coverage
set lengths [lmap chain $chains {llength [lsearch -all -index 0 $chain flop]}]
set flops_on_chains [tcl::mathop::+ 0 {*}$lengths]
set longest [tcl::mathfunc::max 0 {*}$lengths]
set shortest [tcl::mathfunc::min $longest {*}$lengths]
result "scan chains" [expr {[llength $chains] == $chain_count && $longest > 0 && $longest <= $chain_limit}] \
  "[llength $chains] chains of $shortest to $longest flops; $chain_count of at most $chain_limit planned"
result "scan coverage" [expr {$total > 0 && $flops_on_chains == $total && $loops == 0 && [llength $wrong_ends] == 0}] \
  "$flops_on_chains of $total scan flops on a chain, $loops loops, [llength $wrong_ends] chains not ending on their own scan_out [lrange $wrong_ends 0 3]"

# Spare cells apart from the placed area, their flops on no chain
set chained_spares [lmap inst $spare_flops {expr {[dict exists $on_chain $inst] ? [$inst getName] : [continue]}}]
result "spare cells" [expr {$spare_count > 0 && [llength $chained_spares] == 0}] \
  [format "%d cells, %.1f um2, apart from the placed area; %d spare flops, %d on a chain %s" $spare_count $spare_area \
    [llength $spare_flops] [llength $chained_spares] [lrange $chained_spares 0 3]]

# One domain a chain, but for domains too small for a chain of their own, and chains shared by flop count
set domain_flops {}
dict for {inst domain} $scan_flops {
  dict incr domain_flops $domain
}
set owned {}
set hosting 0
set shared {}
foreach chain $chains {
  set domains [lsort -unique [lmap element [lsearch -all -inline -index 0 $chain flop] {dict get $scan_flops [lindex $element 1]}]]
  set large [lmap domain $domains {expr {[dict get $domain_flops $domain] * 2 * $chain_count >= $total ? $domain : [continue]}}]
  if {[llength $large] == 1} {
    dict incr owned $large
  }
  if {[llength $large] > 1} {
    lappend shared [join $large +]
  } elseif {[llength $domains] > 1} {
    incr hosting
  }
}
set off_share {}
set summary {}
dict for {domain count} $domain_flops {
  set share [expr {double($chain_count) * $count / max($total, 1)}]
  set own [expr {[dict exists $owned $domain] ? [dict get $owned $domain] : 0}]
  lappend summary "$domain $count flops in $own chains"
  if {$domain eq "none" || ($share >= 0.5 && abs($own - $share) >= 1.0)} {
    lappend off_share $domain
  }
}
result "scan domains" [expr {[llength $shared] == 0 && [llength $off_share] == 0}] \
  "[join $summary {, }]; $hosting chains hold a domain too small for its own, [llength $shared] mix larger domains, [llength $off_share] domains off their share [lrange [concat $shared $off_share] 0 3]"

# A lockup latch on the source clock at every hop between domains, and no latch elsewhere
set hops 0
set latches 0
set latch_faults {}
set end_faults {}
foreach chain $chains {
  set previous ""
  set pending ""
  foreach element $chain {
    lassign $element kind inst
    if {$kind eq "latch"} {
      incr latches
      if {$pending ne "" || $previous eq "" || ![string match DLL* [[$inst getMaster] getName]]
          || [clock_root $inst] ne [dict get $scan_flops $previous]} {
        lappend latch_faults [$inst getName]
      }
      set pending $inst
      continue
    }
    if {$previous ne "" && [dict get $scan_flops $previous] ne [dict get $scan_flops $inst]} {
      incr hops
      if {$pending eq ""} {
        lappend latch_faults "[$previous getName]>[$inst getName]"
      }
    } elseif {$pending ne ""} {
      lappend latch_faults [$pending getName]
    }
    if {$pending ne "" && [string match $first_stage_pattern [$previous getName]]} {
      lappend end_faults [$previous getName]
    }
    set previous $inst
    set pending ""
  }
  if {$previous ne "" && [string match $first_stage_pattern [$previous getName]]} {
    lappend end_faults [$previous getName]
  }
}
result "lockup latches" [expr {[llength $latch_faults] == 0}] \
  "$hops hops between domains, $latches lockup latches, [llength $latch_faults] faults [lrange $latch_faults 0 3]"
result "chain ends" [expr {[llength $end_faults] == 0}] \
  "[llength $end_faults] chains or latches fed by a synchronizer first stage [lrange $end_faults 0 3]"

# scan_en at every scan flop through its buffer tree, in its own polarity
set enable_net [expr {[$block findBTerm scan_en] eq "NULL" ? "NULL" : [[$block findBTerm scan_en] getNet]}]
set reached 0
set inverted 0
set tree_cells 0
set queue [expr {$enable_net eq "NULL" ? {} : [list [list $enable_net 0]]}]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net inversions
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SE" && [dict exists $scan_flops $inst]} {
      incr [expr {$inversions % 2 ? "inverted" : "reached"}]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
      incr tree_cells
      lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + [regexp {^(CK)?INV} $master]}]]
    }
  }
}
result "scan enable" [expr {$total > 0 && $reached == $total}] \
  "scan_en reaches $reached of $total scan flops through $tree_cells buffers and inverters, $inverted inverted"

# Routing layers
set top_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
result "routing layers" [expr {$top_layer eq "M7"}] "top routing layer $top_layer, M7 planned"
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach layer {M8 M9 Pad} {
    if {[string first " $layer " " [$wire getRawWireData] "] >= 0} {
      incr high_wires
    }
  }
}
result "routing layers" [expr {$high_wires == 0}] "$high_wires signal nets wired above M7"

# Reserved M7 tracks
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
if {$m7_grid eq "NULL"} {
  result "reserved tracks" 0 "no M7 tracks in the layout"
} else {
  lassign [$m7_grid getGridPatternX 0] track_origin track_count track_step
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7 || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
      continue
    }
    for {set track 0} {$track < $track_count} {incr track 3} {
      set centre [expr {$track_origin + $track * $track_step}]
      if {[$box xMin] <= $centre && [$box xMax] >= $centre} {
        dict set covered $track 1
      }
    }
  }
  set reserved [expr {($track_count + 2) / 3}]
  result "reserved tracks" [expr {[dict size $covered] == $reserved}] \
    "[dict size $covered] of $reserved reserved M7 tracks obstructed over the whole die"
  set misplaced 0
  set straps 0
  foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
      continue
    }
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m7} {
          continue
        }
        incr straps
        set offset [expr {([$box xMin] + [$box xMax]) / 2 - $track_origin}]
        if {$offset % $track_step != 0 || ($offset / $track_step) % 3 == 0} {
          incr misplaced
        }
      }
    }
  }
  result "supply pins" [expr {$straps > 0 && $misplaced == 0}] \
    "$straps M7 supply straps, $misplaced off the block's own tracks"
}

set opens [expr {[info exists ::opens] ? $::opens : 0}]
puts "check_floorplan: [expr {$failures ? "$failures items failed" : $opens ? "$opens items open, the rest passed" : "every item passed"}]"
exit [expr {$failures ? 1 : 0}]
