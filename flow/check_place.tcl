# Placement gate

set block [ord::get_db_block]
set core [$block getCoreArea]
set gate_failures {}

# Every endpoint constrained and every register clocked
with_output_to_variable setup_text {check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks}
foreach line [split $setup_text "\n"] {
  if {[regexp {There (?:is|are) (\d+) (.*)\.} $line -> count kind] && $count > 0} {
    lappend gate_failures "$count $kind"
  }
}

# Macros placed, fixed, inside the core and apart
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend gate_failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend gate_failures "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend gate_failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement} message]} {
  lappend gate_failures "illegal placement: $message"
}

# Every supply pin on its net, and each net's grid joined to its pins
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
if {$open_supply > 0} {
  lappend gate_failures "$open_supply supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend gate_failures "$net grid: $message"
  }
}

if {[llength $gate_failures] > 0} {
  foreach failure $gate_failures {
    puts "Placement gate: $failure"
  }
  error "placement gate: [llength $gate_failures] faults"
}
puts "Placement gate: constraints, macros and supplies clean"
