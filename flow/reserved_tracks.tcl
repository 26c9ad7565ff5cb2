# Reserved M7 tracks

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
lassign [$m7_grid getGridPatternX 0] track_origin track_count track_step
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]

# Check that every supply strap sits on a track of the block's own
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m7} {
        continue
      }
      set offset [expr {([$box xMin] + [$box xMax]) / 2 - $track_origin}]
      if {$offset % $track_step != 0 || ($offset / $track_step) % 3 == 0} {
        error "$net strap at x [$box xMin] is off the block's own M7 tracks"
      }
    }
  }
}

# Obstruct every third M7 track over the whole block for the top's bus
set reserved 0
for {set track 0} {$track < $track_count} {incr track 3} {
  set center [expr {$track_origin + $track * $track_step}]
  odb::dbObstruction_create $block $m7 \
    [expr {$center - $half_width}] [$die yMin] [expr {$center + $half_width}] [$die yMax]
  incr reserved
}
puts "Reserved M7 tracks: $reserved obstructed for the top level"

# Place the spare cells once macros, taps and grid stand
source [file join [file dirname [info script]] spares.tcl]
