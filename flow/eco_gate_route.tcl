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
  if {[dict exists $changed $name]} {
    dict set changed $name 2
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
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

# Route the changed nets on the block's layers
set_thread_count $::env(FEQ_THREADS)
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(FEQ_ROUTE_DRC) -verbose 1

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(FEQ_ROUTED_DEF)
