# Placement report

set ::place_report [open $::env(REPORTS_DIR)/place_timing.txt w]

proc note {text} {
  puts $::place_report $text
  puts $text
}

# Late slack of each clock's endpoints at the slow corner, with the unit that each lies in
proc endpoint_slacks {clock} {
  with_output_to_variable text {
    report_checks -path_delay max -corner slow -path_group $clock -group_path_count 1000000 \
      -endpoint_path_count 1 -format end -digits 1
  }
  set slacks {}
  foreach row [split $text "\n"] {
    if {[lindex $row end] in {(MET) (VIOLATED)}} {
      lappend slacks [lindex $row 0] [lindex $row end-1]
    }
  }
  return $slacks
}

note "Setup at the slow corner, ideal clocks, placement parasitics (ps)"
note [format "%-10s %9s %11s %9s %9s" clock WNS TNS failing endpoints]
set unit_worst {}
set unit_count {}
foreach clock {clk_dsp clk_est pclk scan_clk} {
  set wns ""
  set tns 0.0
  set failing 0
  set count 0
  foreach {endpoint slack} [endpoint_slacks $clock] {
    incr count
    set wns [expr {$wns eq "" ? $slack : min($wns, $slack)}]
    set unit [expr {[string first "." $endpoint] < 0 ? "(ports)" : [lindex [split $endpoint "."] 0]}]
    set key [list $clock $unit]
    if {![dict exists $unit_worst $key] || $slack < [dict get $unit_worst $key]} {
      dict set unit_worst $key $slack
    }
    dict incr unit_count $key 0
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
      dict incr unit_count $key
    }
  }
  note [format "%-10s %9s %11.1f %9d %9d" $clock [expr {$wns eq "" ? "none" : $wns}] $tns $failing $count]
}

note "\nWorst endpoint slack by clock and unit, with the failing endpoints"
set ranked {}
dict for {key slack} $unit_worst {
  lappend ranked [list {*}$key $slack [dict get $unit_count $key]]
}
foreach row [lsort -index 0 [lsort -real -index 2 $ranked]] {
  note [format "  %-10s %-18s %9.1f %6d" {*}$row]
}

note "\nHold at both corners, ideal clocks (ps)"
with_output_to_variable hold_text {report_worst_slack -min -digits 1}
note "  [string trim $hold_text]"

# Cells by kind and threshold voltage, the spare cells apart
source [file join [file dirname [info script]] spare_check.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set hold_area 0.0
set by_vt [dict create L 0 R 0 SL 0]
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
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr by_vt $vt
  }
  if {[string match HB* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
note "\nCells $cells, area [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
note "Utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]% of [format %.1f $core_area] um2"
note "Threshold voltage: LVT [dict get $by_vt L], RVT [dict get $by_vt R], SLVT [dict get $by_vt SL] ([format %.1f [expr {100.0 * [dict get $by_vt SL] / max($cells, 1)}]]% of cells)"
note "Hold buffers [format %.2f $hold_area] um2"
note "Spare cells $spares, area [format %.1f $spare_area] um2, apart from the cells above"

note "\nWorst paths per clock"
foreach clock {clk_dsp clk_est pclk scan_clk} {
  with_output_to_variable path_text {
    report_checks -path_delay max -corner slow -path_group $clock -group_path_count 3 -format full -digits 1
  }
  note $path_text
}
close $::place_report

check_spares place
source [file join [file dirname [info script]] check_place.tcl]
