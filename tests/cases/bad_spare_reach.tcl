# Spare groups removed around one register

read_db $::env(FEQ_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach 20.0

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Collect the spare cells by group and the centre of each group
set groups {}
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([^_]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  } elseif {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
set centres {}
dict for {group cells} $groups {
  set boxes [lmap inst $cells {$inst getBBox}]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  dict set centres $group [list [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]]
}

# Find the register farthest from its nearest group
set farthest ""
set farthest_distance -1.0
foreach inst $registers {
  lassign [centre [$inst getBBox]] x y
  set nearest 1e12
  dict for {group point} $centres {
    set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
  }
  if {$nearest > $farthest_distance} {
    set farthest $inst
    set farthest_distance $nearest
  }
}
if {$farthest eq ""} {
  error "bad spare reach: no register in $::env(FEQ_ODB)"
}

# Remove every group within reach of that register, with its tie net
lassign [centre [$farthest getBBox]] x y
set removed {}
dict for {group point} $centres {
  if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) > $reach} {
    continue
  }
  set tie_net [$block findNet spare_${group}_low]
  $tie_net setDoNotTouch 0
  foreach inst [dict get $groups $group] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $tie_net
  lappend removed $group
}
puts [format "Removed groups %s within %.1f um of %s" [join $removed {, }] $reach [string map {\\ {}} [$farthest getName]]]
write_db $::env(FEQ_BAD_ODB)
write_def $::env(FEQ_BAD_DEF)
