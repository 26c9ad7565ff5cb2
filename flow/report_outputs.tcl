# Channelizer output report

set platform $::env(PLATFORM_DIR)

# Output stage limits
# The slew limit is Liberty's max_transition of the kit's cells.
set reach 5.0
set slew_limit 320.0
puts "Channelizer outputs of $::env(FEQ_ODB) at SS"

# Read the slow corner, the layout and its extracted parasitics
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
  }
}
foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(FEQ_ODB)
read_spef $::env(FEQ_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) slow
read_sdc constraints/feq_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set mean [mean_clock_arrival clk_dsp]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc short_master {inst} {
  regsub {_ASAP7_75t} [[$inst getMaster] getName] {} name
  return $name
}

proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival $pin}
  if {![regexp {\(clk_dsp \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk_dsp arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Trace each pin back to its register and measure it
set rows {}
set faults {}
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match chan_* [$bterm getName]] ? [$bterm getName] : [continue]}
}]] {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  if {[llength [$port_net getITerms]] != 1} {
    lappend faults "$port: [llength [$port_net getITerms]] cell pins on the pin's net, one output buffer planned"
  }
  set cells {}
  set net $port_net
  set register ""
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      set register $inst
      break
    }
    set cells [linsert $cells 0 $inst]
    set input [$inst findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  if {$register eq "" || [llength $cells] == 0} {
    lappend faults "$port: no register and output buffer found"
    continue
  }
  if {![string match BUF* [[[lindex $cells end] getMaster] getName]]} {
    lappend faults "$port: driven by [short_master [lindex $cells end]], not by an output buffer"
  }

  lassign [centre [$register getBBox]] register_x register_y
  lassign [centre [$bterm getBBox]] pin_x pin_y
  set distance [expr {(abs($register_x - $pin_x) + abs($register_y - $pin_y)) / $dbu}]
  set slew [get_property [get_ports $port] slew_max]
  if {$slew eq ""} {
    lappend faults "$port: no slew"
    continue
  }
  set slack [get_property [get_ports $port] slack_max]
  set offset [expr {[rise_arrival [get_pins [$register getName]/CLK]] - $mean}]
  set path [join [concat [list [short_master $register]] [lmap inst $cells {short_master $inst}]] " > "]
  lappend rows [list $port [string map {\\ {}} [$register getName]] $distance $slew $slack $offset $path]
  if {$distance > $reach} {
    lappend faults [format "%s: register %.2f um from its pin" $port $distance]
  }
  if {$slew > $slew_limit} {
    lappend faults [format "%s: slew %.1f ps" $port $slew]
  }
}

# Write the table and the summary
set report [open $::env(FEQ_REPORT) w]
puts $report "Channelizer outputs, extracted parasitics, functional mode at SS"
puts $report "Distance is Manhattan, register centre to pin centre. Clock is the register's clk_dsp arrival less the mean"
puts $report [format "of every register (%.1f ps). Slack is the output's setup slack against its 380 ps budget." $mean]
puts $report ""
puts $report [format "%-16s %-34s %8s %8s %8s %8s  %s" pin register "um" "slew ps" "slack" "clock" "cells, register to pin"]
foreach row $rows {
  puts $report [format "%-16s %-34s %8.2f %8.1f %8.1f %+8.1f  %s" {*}$row]
}
puts $report ""
if {[llength $rows] > 0} {
  set farthest [lindex [lsort -real -decreasing -index 2 $rows] 0]
  set slowest [lindex [lsort -real -decreasing -index 3 $rows] 0]
  set tightest [lindex [lsort -real -increasing -index 4 $rows] 0]
  set offsets [lmap row $rows {lindex $row 5}]
  set delayed [llength [lsearch -all -regexp [lmap row $rows {lindex $row 6}] {HB[0-9]}]]
  puts $report [format "Pins %d, farthest register %.2f um (%s), limit %.1f um" [llength $rows] [lindex $farthest 2] \
    [lindex $farthest 0] $reach]
  puts $report [format "Worst slew at the pin %.1f ps (%s), limit %.0f ps" [lindex $slowest 3] [lindex $slowest 0] $slew_limit]
  puts $report [format "Least setup slack %.1f ps (%s)" [lindex $tightest 4] [lindex $tightest 0]]
  puts $report [format "Register clocks %+.1f to %+.1f ps from the mean" [tcl::mathfunc::min {*}$offsets] \
    [tcl::mathfunc::max {*}$offsets]]
  puts $report "Pins with a delay cell between register and buffer: $delayed"
}
foreach fault $faults {
  puts $report "FAIL $fault"
}
puts $report [expr {[llength $faults] || [llength $rows] == 0 ? "Output report: [llength $faults] faults" : "Output report: every pin within its limits"}]
close $report
puts "Written to $::env(FEQ_REPORT)"
exit [expr {[llength $faults] || [llength $rows] == 0 ? 1 : 0}]
