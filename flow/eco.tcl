# ECO on the routed database

source [file join [file dirname [info script]] spare_check.tcl]
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Repair hold to 8 ps, release 1.0's worst margin at the fast corner, so that the routed hold never comes back below it
set hold_margin 8.0
set eco_report [open $::env(FEQ_ECO_REPORT) w]

proc eco_note {text} {
  puts $::eco_report $text
  puts $text
}

# Read both corners and the extracted parasitics
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(FEQ_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FEQ_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FEQ_SPEF)
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# Time against the built trees with the flow's constraints, which hold both modes
set ::clock_tree_built 1
read_sdc $::env(FEQ_FLOW_SDC)
set_propagated_clock [all_clocks]

proc worst {side} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $side path to time"
  }
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

proc note_slack {stage} {
  foreach {side check} {max setup min hold} {
    lassign [worst $side] slack endpoint
    eco_note [format "%-7s %-6s %8.1f ps at %s" $stage $check $slack $endpoint]
  }
  eco_note [format "%-7s limits %8d pins over their slew or load limit" $stage [limit_violations]]
}

# Count the pins over a slew or capacitance limit
proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  regexp -all {VIOLATED} $text
}

proc fails {} {
  expr {[lindex [worst max] 0] < 0 || [lindex [worst min] 0] < $::hold_margin || [limit_violations] > 0}
}

eco_note "ECO on $::env(FEQ_ODB), extracted parasitics, both corners"
note_slack before

# Leave a database that meets timing as it is
if {![fails]} {
  eco_note "Nothing fails: the ECO changes nothing"
  close $eco_report
  check_spares eco
  exit 0
}

# Take out the fill cells, keeping the decap
set fill_masters {}
set fillers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    dict set fill_masters $master 1
    odb::dbInst_destroy $inst
    incr fillers
  }
}
eco_note "Fill cells removed: $fillers"

# Extract the routed wires and time both corners on them
proc extract_again {round} {
  extract_parasitics -ext_model_file $::env(FEQ_RCX_RULES)
  set spef [file join [file dirname $::env(FEQ_ECO_ODB)] eco_$round.spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Repair in rounds, each routed and extracted again
# A new cell has no wire until it is routed, so its slew and delay show only on the next extraction.
set buffers [get_lib_cells {*/BUF* */INV* */CKINV*}]
for {set round 1} {$round <= 3 && [fails]} {incr round} {

  # Record every instance, so that only new and changed cells move and get new wires
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  global_route -start_incremental

  # Repair setup, then hold with the delay cells alone, then the limits
  if {[lindex [worst max] 0] < 0} {
    repair_timing -setup -setup_margin 0 -verbose
  }
  if {[lindex [worst min] 0] < $hold_margin} {
    set_dont_use $buffers
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -verbose
    set_dont_use $hold_cells
    unset_dont_use $buffers
    set_dont_use $::env(DONT_USE_CELLS)
  }
  if {[limit_violations] > 0} {
    repair_design -verbose
  }

  # Legalize the new and resized cells around the others, which stay put
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $before $name] 1]
    }
  }
  check_placement

  # Route again every net of a new or resized cell
  set nets {}
  foreach inst $changed {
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
  global_route -end_incremental
  detailed_route -output_drc $::env(FEQ_ECO_DRC) -verbose 1
  eco_note "Round $round: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
  extract_again $round
  note_slack "round $round"
}
if {[fails]} {
  eco_note "The ECO ends with misses left"
}

# Fill again and join the supplies
filler_placement [dict keys $fill_masters]
global_connect
write_db $::env(FEQ_ECO_ODB)

# Time the filled result on new parasitics
extract_again final
note_slack after
close $eco_report
check_spares eco
