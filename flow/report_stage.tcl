# Stage report

source [file join [file dirname [info script]] clock_measure.tcl]
source [file join [file dirname [info script]] spare_check.tcl]

proc stage_note {text} {
  puts $::stage_report $text
  puts $text
}

# Worst and total slack of a clock's endpoints
proc clock_slack {clock side corner} {
  with_output_to_variable text {
    report_checks -path_delay $side -corner $corner -path_group $clock -group_path_count 1000000 \
      -endpoint_path_count 1 -format end -digits 1
  }
  set worst ""
  set total 0.0
  set failing 0
  foreach row [split $text "\n"] {
    if {[lindex $row end] in {(MET) (VIOLATED)}} {
      set slack [lindex $row end-1]
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  list [expr {$worst eq "" ? "none" : $worst}] $total $failing
}

proc report_stage {stage} {
  if {![info exists ::feq_tree_roots]} {
    source $::env(RESULTS_DIR)/clock_trees.tcl
  }
  set ::stage_report [open $::env(REPORTS_DIR)/${stage}_timing.txt w]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  stage_note "Timing after $stage, propagated clocks (ps)"
  stage_note [format "%-10s %-6s %-6s %9s %11s %8s" clock check corner WNS TNS failing]
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  foreach clock $clocks {
    foreach {side corner} {max slow min slow min fast} {
      lassign [clock_slack $clock $side $corner] worst total failing
      stage_note [format "%-10s %-6s %-6s %9s %11.1f %8d" $clock \
        [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst $total $failing]
    }
  }

  stage_note "\nWorst setup path of each clock at the slow corner"
  foreach clock $clocks {
    with_output_to_variable text {report_checks -path_delay max -corner slow -path_group $clock -format short}
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> end
    stage_note "  $clock: $start to $end"
  }

  stage_note "\nClock trees: register clock pins, mean, least and greatest arrival (sample of 400)"
  foreach root $::feq_tree_roots {
    lassign $root clock net
    set sinks [tree_sinks $net]
    foreach corner {slow fast} {
      lassign [arrival_stats $sinks $clock $corner] mean least greatest
      stage_note [format "  %-8s %-28s %-5s %5d  %6.1f %6.1f %6.1f" $clock $net $corner \
        [llength $sinks] $mean $least $greatest]
    }
  }
  stage_note "\nMacro clock pins against the mean of their tree's registers"
  foreach entry $::feq_macro_clocks {
    lassign $entry inst_name pin_name source_net
    lassign [tree_of_net $source_net] clock net
    set sinks [tree_sinks $net]
    set pin [get_pins $inst_name/$pin_name]
    foreach corner {slow fast} {
      set offset [expr {[pin_arrival $pin $clock $corner] - [mean_arrival $sinks $clock $corner]}]
      stage_note [format "  %-22s %-5s %-5s %+6.1f" $inst_name/$pin_name $clock $corner $offset]
    }
  }

  # Cells, hold cells and utilization
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set hold_cells 0
  set hold_area 0.0
  set decaps 0
  set decap_area 0.0
  set spares 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[is_spare $inst]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
      continue
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^DECAPx(\d+)_} [$master getName] -> size]} {
      incr decaps
      set decap_area [expr {$decap_area + $area}]
      continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match HB* [$master getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  stage_note [format "\nCells %d, area %.1f um2, macros %.1f um2, utilization %.1f%%" $cells $cell_area \
    $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  stage_note [format "Delay cells %d, %.2f um2 (%.2f%% of cell area)" $hold_cells $hold_area \
    [expr {100 * $hold_area / $cell_area}]]
  stage_note [format "Decap cells %d, %.1f um2, apart from the cells above" $decaps $decap_area]
  stage_note [format "Spare cells %d, %.1f um2, apart from the cells above" $spares $spare_area]
  close $::stage_report
  check_spares $stage
}
