# Spare cell list

read_db $::env(FEQ_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Name the clock of a spare flop by its root: the divider gate for clk_est, or the port behind a clock mux
# Only tree buffers and inverters may stand between the flop and that root, so the clock is never gated.
proc spare_clock {inst} {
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
      BUF* - INV* {set net [[$cell findITerm A] getNet]}
      default {return "gated"}
    }
  }
  return "none"
}

# Collect the spare cells by group, and the registers
set groups {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_([^_]+)_} $name -> group]} {
    dict lappend groups $group $inst
  } elseif {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
if {[dict size $groups] == 0} {
  error "write_spares: no spare cells in $::env(FEQ_ODB)"
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Find each group's centre from the box around its cells
set centres {}
dict for {group cells} $groups {
  set left 1e12
  set bottom 1e12
  set right -1e12
  set top -1e12
  foreach inst $cells {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  dict set centres $group [list [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]]
}

# Find the register farthest from its nearest group, by the wire distance between centres
set farthest ""
set farthest_distance -1.0
set farthest_group ""
foreach inst $registers {
  lassign [centre [$inst getBBox]] x y
  set nearest 1e12
  set nearest_group ""
  dict for {group point} $centres {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  if {$nearest > $farthest_distance} {
    set farthest [$inst getName]
    set farthest_distance $nearest
    set farthest_group $nearest_group
  }
}

# Find the cells that a metal change has wired: an input off the group's tie net or an output that drives a load
proc spare_use {inst group} {
  set wired 0
  set output "-"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
        set wired 1
      }
    } elseif {[$iterm isOutputSignal] && ![string match TIE* [[$inst getMaster] getName]] && $net ne "NULL"} {
      set wired 1
      set output [$net getName]
    }
  }
  expr {$wired ? [list used $output] : "free"}
}

set used {}
set left_masters {}
set left_groups {}
dict for {group cells} $groups {
  foreach inst $cells {
    set use [spare_use $inst $group]
    if {[lindex $use 0] eq "used"} {
      dict set used [$inst getName] [lindex $use 1]
    } elseif {![string match TIE* [[$inst getMaster] getName]]} {
      dict incr left_masters [[$inst getMaster] getName]
      dict incr left_groups $group
    }
  }
}

# Write the list
set out [open $::env(FEQ_SPARES_LIST) w]
puts $out "# Spare cells of feq for metal-only changes, from $::env(FEQ_ODB)"
puts $out "# Places are lower-left corners in um, distances are wire distances (|dx| + |dy|) between centres."
puts $out "# Every input but a flop's clock is tied to the group's tie cell, and every output but the tie's is open."
puts $out "# A flop's clock names the domain on whose ungated tree it hangs."
puts $out "# group  NAME  X  Y  CELLS"
puts $out "# cell  NAME  MASTER  X  Y  ORIENT  CLOCK"
if {[dict size $used] > 0} {
  puts $out "# used  NAME  OUTPUT_NET: a cell that a metal change wired; left  MASTER_OR_GROUP  FREE_CELLS, ties not counted"
}
set count 0
set area 0.0
foreach group [lsort -dictionary [dict keys $groups]] {
  lassign [dict get $centres $group] x y
  puts $out [format "group\t%s\t%.3f\t%.3f\t%d" $group $x $y [llength [dict get $groups $group]]]
  foreach name [lsort -dictionary [lmap inst [dict get $groups $group] {$inst getName}]] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    lassign [$inst getLocation] inst_x inst_y
    set clock [expr {[$inst findITerm CLK] eq "NULL" ? "-" : [spare_clock $inst]}]
    puts $out [format "cell\t%s\t%s\t%s\t%s\t%s\t%s" [$inst getName] [$master getName] [microns $inst_x] \
      [microns $inst_y] [$inst getOrient] $clock]
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
# List the cells that a metal change used, and what is left by master and group
if {[dict size $used] > 0} {
  foreach name [lsort -dictionary [dict keys $used]] {
    puts $out [format "used\t%s\t%s" $name [string map {\\ {}} [dict get $used $name]]]
  }
  foreach master [lsort [dict keys $left_masters]] {
    puts $out [format "left\t%s\t%d" $master [dict get $left_masters $master]]
  }
  foreach group [lsort -dictionary [dict keys $left_groups]] {
    puts $out [format "left\t%s\t%d" $group [dict get $left_groups $group]]
  }
}
puts $out [format "farthest\t%s\t%.2f\t%s" [string map {\\ {}} $farthest] $farthest_distance $farthest_group]
puts $out [format "total\t%d\t%d\t%.2f" [dict size $groups] $count $area]
close $out
puts [format "Spare cells: %d groups, %d cells, %.2f um2, %d used; farthest register %s at %.2f um from group %s" \
  [dict size $groups] $count $area [dict size $used] [string map {\\ {}} $farthest] $farthest_distance $farthest_group]

# Count the flops by clock
set flops {}
dict for {group cells} $groups {
  foreach inst $cells {
    if {[$inst findITerm CLK] ne "NULL"} {
      dict incr flops [spare_clock $inst]
    }
  }
}
puts "Spare cells: flops by clock [join [lmap clock [lsort [dict keys $flops]] {string cat "$clock [dict get $flops $clock]"}] {, }]"
