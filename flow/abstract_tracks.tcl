# M7 of the block abstract

read_db $::env(FEQ_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m7 [$tech findLayer M7]

# Collect the M7 shapes of the signal routing
# The M7 plates of vias count as well as wires, since the top must keep its spacing to either.
set shapes {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      if {[$shape getTechLayer] eq $m7} {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
}
puts "Signal routing: [llength $shapes] M7 shapes"

# Collect the supply pins on M7
set pins {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
puts "Supply pins: [llength $pins] M7 straps"

# Add the supply routing on M7 that no pin covers
# The straps are the pins and their M6 to M7 vias lie inside them, so normally nothing is added here.
set supply_shapes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $m7} {
          lappend supply_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach part [$via getBoxes] {
        if {[$part getTechLayer] eq $m7} {
          lappend supply_shapes [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      }
    }
  }
}
set uncovered 0
foreach supply $supply_shapes {
  lassign $supply x0 y0 x1 y1
  set inside 0
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    lappend shapes $supply
    incr uncovered
  }
}
puts "Supply routing: [llength $supply_shapes] M7 shapes, $uncovered outside the pins"

# Merge shapes of equal width that touch along their track
set columns {}
foreach box $shapes {
  lassign $box x0 y0 x1 y1
  dict lappend columns "$x0 $x1" [list $y0 $y1]
}
set obstructions {}
foreach key [lsort -dictionary [dict keys $columns]] {
  lassign $key x0 x1
  set spans [lsort -integer -index 0 [dict get $columns $key]]
  lassign [lindex $spans 0] low high
  foreach span [lrange $spans 1 end] {
    lassign $span y0 y1
    if {$y0 <= $high} {
      set high [expr {max($high, $y1)}]
    } else {
      lappend obstructions [list $x0 $low $x1 $high]
      set low $y0
      set high $y1
    }
  }
  lappend obstructions [list $x0 $low $x1 $high]
}
puts "M7 obstructions: [llength $obstructions] after merging"

# Read the abstract and drop its M7 obstructions
# The writer blocks M7 over the whole die, reserved tracks included, because the layout obstructs them.
set in [open $::env(FEQ_ABSTRACT_IN) r]
set lines [split [string trimright [read $in] \n] \n]
close $in
set kept {}
set in_obs 0
set in_m7 0
set dropped 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {$words eq {OBS}} {
    set in_obs 1
  } elseif {$in_obs && $words eq {END}} {
    set in_obs 0
    set in_m7 0
  } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
    set in_m7 [expr {[lindex $words 1] eq "M7"}]
  }
  if {$in_m7} {
    if {[lindex $words 0] eq "RECT"} {
      incr dropped
    }
    continue
  }
  if {$in_obs == 0 && [string match "# feq abstract*" $line]} {
    set line "# feq abstract, M7 open on the reserved tracks"
  }
  lappend kept $line
}
puts "Abstract: $dropped M7 obstructions of the writer dropped"

# Write the abstract with the block's own M7 shapes as obstructions
set out [open $::env(FEQ_ABSTRACT) w]
set in_obs 0
set added 0
foreach line $kept {
  set words [regexp -all -inline {\S+} $line]
  if {$words eq {OBS}} {
    set in_obs 1
  } elseif {$in_obs && $words eq {END}} {
    puts $out "    LAYER M7 ;"
    foreach box $obstructions {
      puts $out [format "     RECT  %s %s %s %s ;" {*}[lmap value $box {expr {double($value) / $dbu}}]]
      incr added
    }
    set in_obs 0
  }
  puts $out $line
}
close $out
if {$added == 0 && [llength $obstructions] > 0} {
  error "the abstract $::env(FEQ_ABSTRACT_IN) has no OBS section"
}
puts "Abstract: $added M7 obstructions written to $::env(FEQ_ABSTRACT)"
