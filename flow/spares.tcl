# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Take the scan flop that the scan swap gave most registers, and the flow's tie-low cell
# The dont-use list bars scan flops from synthesis only, so the flops alone are exempt from it below.
set flop_counts {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict incr flop_counts [[$inst getMaster] getName]
  }
}
if {[dict size $flop_counts] == 0} {
  error "spare cells: no scan flop in the design"
}
set flop_master [lindex [lsort -integer -decreasing -stride 2 -index 1 $flop_counts] 0]
set tie_master [lindex $::env(TIELO_CELL_AND_PORT) 0]

# Cells of one group, in placement order
# Every input is tied low, so each gate rests at a known value until a metal change rewires it. The delay cell is
# the largest hold cell (about 40 ps at FF against 14 ps for the buffer), for a hold miss that the buffer cannot close.
set spare_group "
  flop0 $flop_master
  flop1 $flop_master
  tie $tie_master
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  or2 OR2x2_ASAP7_75t_R
  xor2 XOR2x2_ASAP7_75t_R
  inv0 INVx2_ASAP7_75t_R
  inv1 INVx2_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  delay HB4xp67_ASAP7_75t_R
"

# Find the grid pitch nearest 18 um that divides the core evenly both ways
# The farthest point of an open grid cell then lies half a pitch away each way, about 17.7 um, which leaves room
# within the 20 um reach for the spread of a group's cells and for grid points moved off the macros.
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set columns [expr {max(1, round($core_width / 18.0))}]
set rows [expr {max(1, round($core_height / 18.0))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $rows}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Collect the areas where no group may stand: macros with their halo and every blockage
set halo 0.5
set ::spare_blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend ::spare_blocked [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
    [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_blocked [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc is_blocked {x y} {
  foreach box $::spare_blocked {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# List the taken stretches of each row: taps, end caps and blockages
set ::spare_site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set ::spare_row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set ::spare_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_segments [list $row [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}]]
}
set ::spare_taken {}
proc take {y left right} {
  dict lappend ::spare_taken [format %.3f $y] [list $left $right]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  take [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
}
foreach box $::spare_blocked {
  lassign $box left bottom right top
  foreach segment $::spare_segments {
    set y [lindex $segment 2]
    if {$y + $::spare_row_height > $bottom && $y < $top} {
      take $y $left $right
    }
  }
}

# Find the free site nearest a point for a cell of the given width, over every row
proc nearest_site {target_x target_y width} {
  set best ""
  set best_distance 1e9
  foreach segment $::spare_segments {
    lassign $segment row left y right
    set dy [expr {abs($y + $::spare_row_height / 2 - $target_y)}]
    if {$dy >= $best_distance} {
      continue
    }
    set stretches [expr {[dict exists $::spare_taken [format %.3f $y]] ? [dict get $::spare_taken [format %.3f $y]] : {}}]
    set gap_left $left
    foreach stretch [concat [lsort -real -index 0 $stretches] [list [list $right $right]]] {
      lassign $stretch taken_left taken_right
      set gap_right [expr {min($taken_left, $right)}]
      if {$gap_right - $gap_left >= $width - 1e-6} {
        set x [expr {min(max($target_x - $width / 2, $gap_left), $gap_right - $width)}]
        set x [expr {$left + round(($x - $left) / $::spare_site_width) * $::spare_site_width}]
        if {$x < $gap_left - 1e-6} {
          set x [expr {$x + $::spare_site_width}]
        } elseif {$x + $width > $gap_right + 1e-6} {
          set x [expr {$x - $::spare_site_width}]
        }
        if {$x >= $gap_left - 1e-6 && $x + $width <= $gap_right + 1e-6} {
          set distance [expr {abs($x + $width / 2 - $target_x) + $dy}]
          if {$distance < $best_distance} {
            set best [list $row $x $y]
            set best_distance $distance
          }
        }
      }
      set gap_left [expr {max($gap_left, $taken_right)}]
    }
  }
  return $best
}

# Set the group centres on the grid
# A point on a macro, in its halo or in a pin channel moves to the nearest free site, so that the registers beside
# the macros keep a group within reach. A moved point that comes within a quarter pitch of another group is dropped.
set centres {}
set moved {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$core_left + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_bottom + ($row + 0.5) * $pitch_y}]
    if {[is_blocked $x $y]} {
      lappend moved c${column}r$row $x $y
    } else {
      lappend centres c${column}r$row $x $y
    }
  }
}
set merge [expr {min($pitch_x, $pitch_y) / 4}]
foreach {group x y} $moved {
  set site [nearest_site $x $y 2.0]
  if {$site eq ""} {
    puts [format "Spare grid: %s at (%.2f, %.2f) has no free site, dropped" $group $x $y]
    continue
  }
  set new_x [expr {[lindex $site 1] + 1.0}]
  set new_y [expr {[lindex $site 2] + $::spare_row_height / 2}]
  set neighbour ""
  foreach {other other_x other_y} $centres {
    if {abs($other_x - $new_x) + abs($other_y - $new_y) < $merge} {
      set neighbour $other
      break
    }
  }
  if {$neighbour ne ""} {
    puts [format "Spare grid: %s at (%.2f, %.2f) falls on a macro or a blockage, dropped beside %s" $group $x $y $neighbour]
    continue
  }
  puts [format "Spare grid: %s at (%.2f, %.2f) falls on a macro or a blockage, moved to (%.2f, %.2f)" \
    $group $x $y $new_x $new_y]
  lappend centres $group $new_x $new_y
}

# Place each group around its centre, tie every input to its tie cell and fix the cells
# The logic cells and tie nets are kept from sizing and removal, but the flops stay free of that mark, because
# the tree builder stops on a clock sink that may not be touched. Their fixed status keeps them in place.
set spare_count 0
set spare_area 0.0
set list_file [open $::env(RESULTS_DIR)/spares.tsv w]
puts $list_file "cell\tmaster\tx\ty\tgroup_x\tgroup_y"
set group_boxes {}
foreach {group centre_x centre_y} $centres {
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  set box [list 1e9 1e9 -1e9 -1e9]
  foreach {kind master_name} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no master $master_name"
    }
    foreach pattern $::env(DONT_USE_CELLS) {
      if {$kind ni {flop0 flop1 delay} && [string match $pattern $master_name]} {
        error "spare cells: $master_name is on the dont-use list ($pattern)"
      }
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    set site [nearest_site $centre_x $centre_y $width]
    if {$site eq ""} {
      error "spare cells: no free site for ${group} $kind"
    }
    lassign $site row x y
    set inst [odb::dbInst_create $block $master spare_${group}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    take $y $x [expr {$x + $width}]
    lassign $box left bottom right top
    set box [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($right, $x + $width)}] \
      [expr {max($top, $y + $::spare_row_height)}]]

    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        $iterm connect $tie_net
      } elseif {[$iterm isOutputSignal] && $kind eq "tie"} {
        $iterm connect $tie_net
      }
    }
    if {![string match flop* $kind]} {
      $inst setDoNotTouch 1
    }
    puts $list_file [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] $master_name $x $y $centre_x $centre_y]
    incr spare_count
    set spare_area [expr {$spare_area + $width * $::spare_row_height}]
  }
  $tie_net setDoNotTouch 1
  lassign $box left bottom right top
  dict set group_boxes $group [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}
close $list_file
global_connect

# Find the free site farthest from its nearest group, on every second row and every fourth site
# No register can lie farther from a group than the farthest free site, so the floorplan stops when that exceeds
# the reach.
set reach 20.0
set farthest 0.0
set farthest_at ""
foreach segment $::spare_segments {
  lassign $segment row left y right
  if {round(($y - $core_bottom) / $::spare_row_height) % 2} {
    continue
  }
  set y [expr {$y + $::spare_row_height / 2}]
  for {set x [expr {$left + $::spare_site_width / 2}]} {$x < $right} {set x [expr {$x + 4 * $::spare_site_width}]} {
    if {[is_blocked $x $y]} {
      continue
    }
    set nearest 1e9
    dict for {group point} $group_boxes {
      set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at [list $x $y]
    }
  }
}

puts [format "Spare cells: %d groups on a %.2f x %.2f um grid of %d x %d" [dict size $group_boxes] $pitch_x $pitch_y \
  $columns $rows]
puts [format "Spare cells: %d cells, %.2f um2" $spare_count $spare_area]
puts [format "Spare cells: farthest free site (%.2f, %.2f) at %.2f um from a group, reach %.1f um" {*}$farthest_at \
  $farthest $reach]
if {$farthest > $reach} {
  error [format "spare cells: a free site lies %.2f um from the nearest group, beyond the %.1f um reach" $farthest $reach]
}
