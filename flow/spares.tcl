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
# Every input is tied low, so each gate rests at a known value until a metal change rewires it.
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
"

# Find the grid pitch nearest 20 um that divides the core evenly both ways
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set columns [expr {max(1, round($core_width / 20.0))}]
set rows [expr {max(1, round($core_height / 20.0))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $rows}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Collect the areas where no group may stand: macros with their halo and every blockage
set halo 0.5
set ::spare_blocked {}
set last_macro_edge $core_left
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend ::spare_blocked [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
    [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
  set last_macro_edge [expr {max($last_macro_edge, double([$box xMax]) / $dbu)}]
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

# Set the group centres on the grid, then one a grid row in the east column beyond the last macros
set centres {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$core_left + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_bottom + ($row + 0.5) * $pitch_y}]
    if {[is_blocked $x $y]} {
      puts [format "Spare grid: c%dr%d at (%.2f, %.2f) falls on a macro or a blockage, skipped" $column $row $x $y]
      continue
    }
    lappend centres c${column}r$row $x $y
  }
}
set east_x [expr {($last_macro_edge + double([$core xMax]) / $dbu) / 2}]
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$core_bottom + ($row + 0.5) * $pitch_y}]
  if {![is_blocked $east_x $y]} {
    lappend centres c${columns}r$row $east_x $y
  }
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
        }
        if {$x + $width <= $gap_right + 1e-6} {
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

# Place each group around its centre, tie every input to its tie cell and fix the cells
# The logic cells and tie nets are kept from sizing and removal, but the flops stay free of that mark, because
# the tree builder stops on a clock sink that may not be touched. Their fixed status keeps them in place.
set spare_count 0
set spare_area 0.0
set list_file [open $::env(RESULTS_DIR)/spares.tsv w]
puts $list_file "cell\tmaster\tx\ty\tgroup_x\tgroup_y"
foreach {group centre_x centre_y} $centres {
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  foreach {kind master_name} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no master $master_name"
    }
    foreach pattern $::env(DONT_USE_CELLS) {
      if {![string match flop* $kind] && [string match $pattern $master_name]} {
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
}
close $list_file
global_connect

puts [format "Spare cells: %d groups on a %.2f x %.2f um grid of %d x %d, %d in the east column at x %.2f" \
  [expr {[llength $centres] / 3}] $pitch_x $pitch_y $columns $rows \
  [llength [lsearch -all [lmap {name x y} $centres {set name}] c${columns}r*]] $east_x]
puts [format "Spare cells: %d cells, %.2f um2" $spare_count $spare_area]
