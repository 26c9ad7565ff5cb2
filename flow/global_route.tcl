# Global route repair

# Repair slew and load on the routes
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair setup, then hold with the delay cells, on the routes
source [file join [file dirname [info script]] repair.tcl]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Pad each scan input at its first flop
# The global routes read the long wires from the scan_in pins to their first flops up to 21 ps slower than
# extraction does, which left hold at the flops of the latest tree short at sign-off, so each gets a delay cell.
proc first_flops {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend pins {*}[first_flops [[$inst findITerm Y] getNet]]
    } else {
      lappend pins [$iterm getName]
    }
  }
  return $pins
}

unset_dont_use HB1xp67_ASAP7_75t_R
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} {
    foreach pin [first_flops [$bterm getNet]] {
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
        -buffer_name scan_in_hold -net_name scan_in_hold
    }
  }
}
set_dont_use HB1xp67_ASAP7_75t_R
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source [file join [file dirname [info script]] report_stage.tcl]
report_stage grt
