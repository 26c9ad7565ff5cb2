# Spare cell list against the layout

set platform $::env(PLATFORM_DIR)
puts "Checking $::env(FEQ_SPARES_LIST) against $::env(FEQ_DEF)"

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
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc result {item faults text} {
  global failures
  set passed [expr {[llength $faults] == 0}]
  puts [format "%-4s %-18s %s%s" [expr {$passed ? "PASS" : "FAIL"}] $item $text \
    [expr {$passed ? "" : ", [llength $faults] faults: [lrange $faults 0 3]"}]]
  if {!$passed} {
    incr failures
  }
}

# Read the list
set listed {}
set groups {}
set farthest {}
set total {}
set unread {}
set used {}
set left {}
set list_file [open $::env(FEQ_SPARES_LIST)]
while {[gets $list_file line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    group {
      if {[llength $fields] == 5} {
        dict set groups [lindex $fields 1] [lrange $fields 2 4]
        continue
      }
    }
    cell {
      if {[llength $fields] == 7} {
        dict set listed [lindex $fields 1] [lrange $fields 2 6]
        continue
      }
    }
    farthest {
      if {[llength $fields] == 4} {
        set farthest [lrange $fields 1 3]
        continue
      }
    }
    total {
      if {[llength $fields] == 4} {
        set total [lrange $fields 1 3]
        continue
      }
    }
    used {
      if {[llength $fields] == 3} {
        dict set used [lindex $fields 1] [lindex $fields 2]
        continue
      }
    }
    left {
      if {[llength $fields] == 3 && [string is integer -strict [lindex $fields 2]]} {
        dict set left [lindex $fields 1] [lindex $fields 2]
        continue
      }
    }
  }
  lappend unread [string range $line 0 40]
}
close $list_file
set list_faults $unread
foreach {present what} [list [dict size $listed] "no cells" [llength $farthest] "no farthest register" \
    [llength $total] "no total"] {
  if {!$present} {
    lappend list_faults $what
  }
}
result "list" $list_faults "[dict size $groups] groups and [dict size $listed] cells read"

# Every spare cell present, and no other
set missing {}
set unlisted {}
set spares {}
dict for {name entry} $listed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
  } else {
    dict set spares $name $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    lappend unlisted [$inst getName]
  }
}
result "present" [concat $missing $unlisted] \
  "[dict size $spares] of [dict size $listed] listed cells in the layout, [llength $unlisted] spare cells unlisted"

# Master, place and orientation as listed, and fixed
set wrong_master {}
set wrong_place {}
dict for {name inst} $spares {
  lassign [dict get $listed $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend wrong_master "$name [[$inst getMaster] getName]"
  }
  lassign [$inst getLocation] inst_x inst_y
  if {$inst_x != round($x * $dbu) || $inst_y != round($y * $dbu) || [$inst getOrient] ne $orient
      || [$inst getPlacementStatus] ne "FIRM"} {
    lappend wrong_place $name
  }
}
result "master" $wrong_master "every listed master"
result "place" $wrong_place "every listed place and orientation, fixed"

# Each flop on the ungated tree of its listed clock
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "none"
    }
    set cell [$driver getInst]
    if {[string match u_clocks.u_est_cg.* [$cell getName]]} {
      return clk_est
    }
    switch -glob [[$cell getMaster] getName] {
      AO22* {
        set port [[[$cell findITerm A1] getNet] get1stBTerm]
        return [expr {$port eq "NULL" ? "none" : [$port getName]}]
      }
      BUF* - INV* {set net [[$cell findITerm A] getNet]}
      default {return "gated by [$cell getName]"}
    }
  }
  return "none"
}

set wrong_clock {}
set clocked {}
dict for {name inst} $spares {
  set clock [lindex [dict get $listed $name] 4]
  if {[$inst findITerm CLK] eq "NULL"} {
    if {$clock ne "-"} {
      lappend wrong_clock "$name has no clock pin"
    }
    continue
  }
  set root [clock_root $inst]
  if {$root ne $clock || $clock ni {clk_dsp clk_est pclk}} {
    lappend wrong_clock "$name $root"
  }
  dict incr clocked $root
}
result "clock" $wrong_clock "flops by clock: [join [lmap {clock count} $clocked {string cat "$clock $count"}] {, }]"

# Every input but the clock on its group's tie cell, and every output but the tie's open, unless listed as used
set untied {}
set driven {}
dict for {name inst} $spares {
  regexp {^spare_([^_]+)_} $name -> group
  if {[dict exists $used $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $pin ne "CLK"} {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || [[$driver getInst] getName] ne "spare_${group}_tie"
          || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        lappend untied $name/$pin
      }
    } elseif {[$iterm isOutputSignal] && ![string match TIE* [[$inst getMaster] getName]]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend driven $name/$pin
      }
    }
  }
}
result "inputs tied" $untied "every input but the clock on its group's tie cell"
result "outputs open" $driven "no output but a tie's drives a load"

# Each used cell drives its listed net, and the free cells left add up by master and group
if {[dict size $used] > 0 || [dict size $left] > 0} {
  set wrong_use {}
  dict for {name net_name} $used {
    if {![dict exists $spares $name]} {
      lappend wrong_use "$name not in the layout"
      continue
    }
    set inst [dict get $spares $name]
    set output_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output_net [string map {\\ {}} [[$iterm getNet] getName]]
      }
    }
    if {$output_net ne $net_name} {
      lappend wrong_use "$name drives '$output_net', not $net_name"
    }
  }
  result "used" $wrong_use "[dict size $used] cells used by a metal change, each on its listed net"
  set counted {}
  dict for {name inst} $spares {
    regexp {^spare_([^_]+)_} $name -> group
    if {[dict exists $used $name] || [string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    dict incr counted [[$inst getMaster] getName]
    dict incr counted $group
  }
  set wrong_left {}
  foreach key [lsort -unique [concat [dict keys $counted] [dict keys $left]]] {
    set expected [expr {[dict exists $counted $key] ? [dict get $counted $key] : 0}]
    set listed_count [expr {[dict exists $left $key] ? [dict get $left $key] : 0}]
    if {$expected != $listed_count} {
      lappend wrong_left "$key $listed_count listed, $expected free"
    }
  }
  result "left" $wrong_left "free cells by master and group as listed"
}

# Groups of one size and one set of masters, centred where listed
set sizes {}
set masters {}
set boxes {}
dict for {name inst} $spares {
  regexp {^spare_([^_]+)_} $name -> group
  dict incr sizes $group
  dict lappend masters $group [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {![dict exists $boxes $group]} {
    dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $boxes $group] left bottom right top
  dict set boxes $group [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
    [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
}
set centres {}
dict for {group box} $boxes {
  lassign $box left bottom right top
  dict set centres $group [list [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]]
}
set uneven {}
dict for {group size} $sizes {
  if {![dict exists $groups $group] || [lindex [dict get $groups $group] 2] != $size} {
    lappend uneven $group
    continue
  }
  lassign [dict get $groups $group] listed_x listed_y
  lassign [dict get $centres $group] x y
  if {abs($listed_x - $x) > 0.01 || abs($listed_y - $y) > 0.01} {
    lappend uneven "$group centred at [format {%.3f %.3f} $x $y]"
  }
}
foreach group [dict keys $groups] {
  if {![dict exists $sizes $group]} {
    lappend uneven "$group has no cell"
  }
}
set counts [lsort -unique [dict values $sizes]]
if {[llength $counts] != 1} {
  lappend uneven "sizes $counts"
}
set sets [lsort -unique [lmap {group names} $masters {lsort $names}]]
if {[llength $sets] != 1} {
  lappend uneven "[llength $sets] different sets of masters"
}
result "groups" $uneven "[dict size $sizes] groups of [join $counts /] cells, each of the same masters, centred as listed"

# Farthest register from its nearest group, measured again from the cells of each group
set farthest_faults {}
set worst -1.0
set worst_name ""
set worst_group ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 1e12
  set nearest_group ""
  dict for {group point} $centres {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [string map {\\ {}} [$inst getName]]
    set worst_group $nearest_group
  }
}
if {[llength $farthest] == 3} {
  lassign $farthest register distance group
  if {abs($worst - $distance) > 0.01} {
    lappend farthest_faults "listed $distance um, measured [format %.2f $worst] um at $worst_name"
  }
  result "farthest register" $farthest_faults "$register at $distance um from group $group"
} else {
  result "farthest register" [list "not listed"] "farthest register"
}

# Every register within reach of a group
# A metal change takes its cells from the nearest group, so its wires stay short enough to time.
set reach 20.0
set reach_faults {}
if {$worst < 0} {
  lappend reach_faults "no register found"
} elseif {$worst > $reach} {
  lappend reach_faults [format "%s at %.2f um from group %s" $worst_name $worst $worst_group]
}
result "reach" $reach_faults [format "farthest register %.2f um from its nearest group, at most %.1f um" $worst $reach]

# Every pclk register within reach of a pclk spare flop
# A metal change on clk_dsp or clk_est takes a flop from the groups around it, so their distances are reported only.
proc register_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "none"
    }
    set cell [$driver getInst]
    if {[string match u_clocks.u_est_cg.* [$cell getName]]} {
      return clk_est
    }
    switch -glob [[$cell getMaster] getName] {
      AO22* {
        set port [[[$cell findITerm A1] getNet] get1stBTerm]
        return [expr {$port eq "NULL" ? "none" : [$port getName]}]
      }
      ICG* {set net [[$cell findITerm CLK] getNet]}
      BUF* - INV* - HB* {set net [[$cell findITerm A] getNet]}
      default {return "none"}
    }
  }
  return "none"
}

set flop_groups {}
dict for {name inst} $spares {
  if {[$inst findITerm CLK] ne "NULL" && [regexp {^spare_([^_]+)_} $name -> group]} {
    dict set flop_groups [clock_root $inst] $group 1
  }
}
set own_reach {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set domain [register_domain $inst]
  if {$domain ni {clk_dsp clk_est pclk}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 1e12
  if {[dict exists $flop_groups $domain]} {
    foreach group [dict keys [dict get $flop_groups $domain]] {
      set point [dict get $centres $group]
      set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
  }
  if {![dict exists $own_reach $domain] || $nearest > [lindex [dict get $own_reach $domain] 0]} {
    dict set own_reach $domain [list $nearest [string map {\\ {}} [$inst getName]]]
  }
}
set clock_reach_faults {}
set reach_text {}
foreach domain {pclk clk_dsp clk_est} {
  if {![dict exists $own_reach $domain]} {
    lappend clock_reach_faults "no $domain register found"
    continue
  }
  lassign [dict get $own_reach $domain] distance register
  if {$distance >= 1e12} {
    lappend reach_text "$domain no spare flop"
  } else {
    lappend reach_text [format "%s %.2f um" $domain $distance]
  }
  if {$domain eq "pclk" && $distance > $reach} {
    lappend clock_reach_faults [expr {$distance >= 1e12 ? "no pclk spare flop" : \
      [format "%s at %.2f um from a pclk spare flop" $register $distance]}]
  }
}
result "clock reach" $clock_reach_faults \
  "farthest register from a spare flop of its clock: [join $reach_text {, }]; pclk at most [format %.1f $reach] um"

# Count and area as totalled
set area 0.0
dict for {name inst} $spares {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set total_faults [list "not listed"]
if {[llength $total] == 3} {
  lassign $total group_count cell_count listed_area
  set total_faults {}
  if {$group_count != [dict size $groups] || $cell_count != [dict size $listed] || abs($listed_area - $area) > 0.01} {
    lappend total_faults "listed $group_count groups, $cell_count cells, $listed_area um2"
  }
}
result "total" $total_faults [format "%d cells, %.2f um2 in the layout" [dict size $spares] $area]

puts "check_spares: [expr {$failures ? "$failures items failed" : "every item passed"}]"
exit [expr {$failures ? 1 : 0}]
