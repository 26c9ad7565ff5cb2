# Spare cell survival

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

# Compare the spare cells with the list that the floorplan wrote, and stop the stage on any change
# A spare flop is also checked for its clock once the clocks are joined after global placement.
proc check_spares {stage {clocked 1}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set path [expr {[info exists ::env(FEQ_SPARES)] ? $::env(FEQ_SPARES) : "$::env(RESULTS_DIR)/spares.tsv"}]
  set list_file [open $path]
  gets $list_file
  set faults {}
  set listed {}
  while {[gets $list_file line] >= 0} {
    lassign [split $line "\t"] name master x y
    dict set listed $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is now [[$inst getMaster] getName]"
    }
    if {$inst_x != round($x * $dbu) || $inst_y != round($y * $dbu) || [$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name moved or unfixed"
    }
    if {[string match SDFH* $master]} {
      if {$clocked && [[$inst findITerm CLK] getNet] eq "NULL"} {
        lappend faults "$name has no clock"
      }
    } elseif {![$inst isDoNotTouch]} {
      lappend faults "$name lost its dont_touch"
    }
  }
  close $list_file
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && ![dict exists $listed [$inst getName]]} {
      lappend faults "[$inst getName] is not listed"
    }
  }
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 9] {
      puts "Spare cells after $stage: $fault"
    }
    error "spare cells after $stage: [llength $faults] faults"
  }
  puts "Spare cells after $stage: [dict size $listed] in place, as listed"
}
