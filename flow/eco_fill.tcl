# Fill around ECO cells

# Take every fill cell out, keeping its name, master, place and orientation
proc take_out_fill {block} {
  set fill {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      lassign [$inst getLocation] x y
      lappend fill [list [$inst getName] $master $x $y [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  return $fill
}

# Put each fill cell back unless a cell of $cells now stands on it, then fill the gaps with new cells
# Returns the counts of fill put back, taken out and added.
proc put_back_fill {block fill cells prefix} {
  set rows {}
  foreach inst $cells {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set under 0
  foreach entry $fill {
    lassign $entry name master x y orient status
    set right [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      incr under
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
  }
  set masters [lsort -unique [lmap entry $fill {[lindex $entry 1] getName}]]
  filler_placement -prefix $prefix $masters
  set added 0
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      incr added
    }
  }
  global_connect
  list $restored $under $added
}

# Destroy the wires of every signal net on the pins of $cells, so that the router draws them again
proc unroute_nets {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  dict size $nets
}
