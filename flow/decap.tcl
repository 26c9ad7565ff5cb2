# Decoupling cells

# Size the decap from the workload
# The workload switches about 120 pF each clk_dsp cycle (66 mW at 0.7 V and 1.125 GHz), and the decap holds as
# much again. A DECAPxN cell has 2N gate fingers tied across the rails, each taken at the 0.62 fF input of an
# INVx1 finger at TT, and the drop map places them where the rails sag.
set decap_target 120000.0
set decap_cells {}
foreach size {10 6 4 2 1} {
  lappend decap_cells DECAPx${size}_ASAP7_75t_R [expr {2 * $size * 0.62}]
}

# Place them in the room left before detailed routing
analyze_power_grid -net VDD
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect

# Count what was placed
set decap_count 0
set decap_area 0.0
set decap_cap 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DECAPx(\d+)_} [$master getName] -> size]} {
    incr decap_count
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set decap_cap [expr {$decap_cap + 2 * $size * 0.62}]
  }
}
puts [format "Decap cells %d, %.1f um2, %.1f pF" $decap_count $decap_area [expr {$decap_cap / 1000}]]

source [file join [file dirname [info script]] spare_check.tcl]
check_spares route
