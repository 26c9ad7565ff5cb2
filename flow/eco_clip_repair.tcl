# Timing repair of the clip counter ECO, with new cells only

source [file join [file dirname [info script]] eco_fill.tcl]
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set report [open $::env(FEQ_ECO_REPORT) w]

proc eco_note {text} {
  puts $::report $text
  puts $text
}

# Read both corners and the edited database
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(FEQ_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FEQ_ODB)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Time against the built trees with the flow's constraints, which hold both modes
set ::clock_tree_built 1
read_sdc $::env(FEQ_FLOW_SDC)
set_propagated_clock [all_clocks]

# Keep every cell of the signed-off database as it is
# Only the cells that the edit added may be sized, and repair may only add cells of its own.
set edit_cells {}
set names [open $::env(FEQ_NEW_CELLS)]
foreach name [split [string trim [read $names]] \n] {
  dict set edit_cells $name 1
}
close $names
set frozen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $edit_cells $name] && ![string match FILLER* [[$inst getMaster] getName]]} {
    dict set frozen $name [$inst getPlacementStatus]
    $inst setDoNotTouch 1
  }
}
eco_note "Cells held as signed off: [dict size $frozen]; cells of the edit: [dict size $edit_cells]"

proc worst {side} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $side path to time"
  }
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# Count the pins over a slew or capacitance limit
proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  regexp -all {VIOLATED} $text
}

proc note_slack {stage} {
  foreach {side check} {max setup min hold} {
    lassign [worst $side] slack endpoint
    eco_note [format "%-8s %-6s %8.1f ps at %s" $stage $check $slack $endpoint]
  }
  eco_note [format "%-8s limits %8d pins over their slew or load limit" $stage [limit_violations]]
}

proc fails {} {
  expr {[lindex [worst max] 0] < 0 || [lindex [worst min] 0] < 0 || [limit_violations] > 0}
}

# Extract the routed wires and time both corners on them
proc extract_again {round} {
  extract_parasitics -ext_model_file $::env(FEQ_RCX_RULES)
  set spef [file join [file dirname $::env(FEQ_ECO_ODB)] repair_$round.spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

extract_again edit
note_slack edit

# Repair in rounds, each routed and extracted again
set buffers [get_lib_cells {*/BUF* */INV* */CKINV*}]
for {set round 1} {$round <= 3 && [fails]} {incr round} {
  set fill [take_out_fill $block]
  set before {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [[$inst getMaster] getName]
    if {[dict exists $frozen $name]} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental

  # Repair hold with the delay cells alone, then the limits, then setup
  if {[lindex [worst min] 0] < 0} {
    set_dont_use $buffers
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 0 -skip_cell_moves -verbose
    set_dont_use $hold_cells
    unset_dont_use $buffers
    set_dont_use $::env(DONT_USE_CELLS)
  }
  if {[limit_violations] > 0} {
    repair_design -verbose
  }
  if {[lindex [worst max] 0] < 0} {
    repair_timing -setup -setup_margin 0 -verbose
  }

  # Legalize the new and resized cells around the signed-off ones, which stay locked
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen $name]} {
      if {[dict get $before $name] ne [[$inst getMaster] getName]} {
        error "ECO: repair changed the signed-off cell $name"
      }
    } elseif {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen $name]} {
      $inst setPlacementStatus [dict get $frozen $name]
    }
  }
  check_placement

  # Name the repair's cells after the ECO, so that the frozen check lists them by one pattern
  set count 0
  foreach inst $changed {
    if {![dict exists $before [$inst getName]]} {
      $inst rename eco_clip_repair_${round}_[incr count]
    }
  }

  # Fill again and route every net of a new or resized cell
  lassign [put_back_fill $block $fill $changed ECO_FILLER_R${round}_] restored under new_fill
  set touched [unroute_nets $changed]
  global_route -end_incremental
  detailed_route -output_drc $::env(FEQ_ECO_DRC) -verbose 1
  eco_note "Round $round: [llength $changed] new or resized cells, $touched nets routed again; fill $under taken out, $new_fill added"
  extract_again $round
  note_slack "round $round"
}
if {[fails]} {
  eco_note "The ECO ends with misses left"
}
write_db $::env(FEQ_ECO_ODB)
close $report
