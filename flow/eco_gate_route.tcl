# Routing of the changed nets alone

foreach lef $::env(FEQ_LEFS) {
  read_lef $lef
}
read_def $::env(FEQ_EDIT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set changed {}
set list_file [open $::env(FEQ_CHANGED_NETS)]
while {[gets $list_file name] >= 0} {
  dict set changed $name 1
}
close $list_file

# Hold every other net as special wiring
# The detailed router moves neighbouring wires and clock trunks even when they are fixed, so every net but the
# changed ones becomes special, with its shapes as special wires, and the router can only route around them.
set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  # Leave a changed net's own wires to the router, which keeps what still serves its pins and adds the rest
  if {[dict exists $changed $name]} {
    dict set changed $name 2
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      incr shapes
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as special wiring, $shapes shapes"
dict for {name state} $changed {
  if {$state != 2} {
    error "eco route: changed net $name is not in the database"
  }
}

# Obstruct every third M7 track, as the block's routing leaves them to the top
# The routed database keeps these obstructions, and only a DEF written without them needs them again.
set m7 [$tech findLayer M7]
set m7_obstructions 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    incr m7_obstructions
  }
}
set m7_grid [$block findTrackGrid $m7]
lassign [$m7_grid getGridPatternX 0] track_origin track_count track_step
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set obstructions {}
for {set track 0} {$m7_obstructions == 0 && $track < $track_count} {incr track 3} {
  set center [expr {$track_origin + $track * $track_step}]
  lappend obstructions [odb::dbObstruction_create $block $m7 \
    [expr {$center - $half_width}] [$die yMin] [expr {$center + $half_width}] [$die yMax]]
}
puts "eco route: $m7_obstructions M7 obstructions in the database, [llength $obstructions] added"

# Close the free stretches of every other M7 track to the changed nets
# The abstract obstructs the block's M7 wires for the top, so a new M7 wire would change it. The stretches that
# hold a wire of any net stay open, with an end-of-line gap, so that a changed net keeps its own 2.0 wire there.
set m7_wires {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc note_m7 {box_x_min box_x_max box_y_min box_y_max} {
  set centre [expr {($box_x_min + $box_x_max) / 2}]
  set track [expr {int(round(double($centre - $::track_origin) / $::track_step))}]
  dict lappend ::m7_wires $track [list $box_y_min $box_y_max]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m7} {
          note_m7 [$box xMin] [$box xMax] [$box yMin] [$box yMax]
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
      if {![$shape isVia] && [$shape getTechLayer] eq $m7} {
        note_m7 [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]
      }
    }
  }
}
set gap [expr {2 * [$m7 getSpacing]}]
set closed 0
for {set track 0} {$track < $track_count} {incr track} {
  if {$track % 3 == 0} {
    continue
  }
  set center [expr {$track_origin + $track * $track_step}]
  set bottom [$die yMin]
  set spans [expr {[dict exists $m7_wires $track] ? [lsort -integer -index 0 [dict get $m7_wires $track]] : {}}]
  foreach span [concat $spans [list [list [expr {[$die yMax] + $gap}] 0]]] {
    set top [expr {[lindex $span 0] - $gap}]
    if {$top > $bottom} {
      lappend obstructions [odb::dbObstruction_create $block $m7 \
        [expr {$center - $half_width}] $bottom [expr {$center + $half_width}] $top]
      incr closed
    }
    set bottom [expr {max($bottom, [lindex $span 1] + $gap)}]
  }
}
puts "eco route: [dict size $m7_wires] M7 tracks hold wires, $closed free stretches of M7 obstructed"

# Route the changed nets on the block's layers
set_thread_count $::env(FEQ_THREADS)
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(FEQ_ROUTE_DRC) -verbose 1

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(FEQ_ROUTED_DEF)
