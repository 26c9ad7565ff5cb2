# Pins

# Every release keeps the outline and pins of release 2.0, so each signal pin is placed where that release has
# it, from the table that scripts/pin_map.py wrote from its routed DEF, and the pin placer finds none left.
set pin_table [open $::env(FEQ_PIN_TABLE)]
set placed 0
foreach line [split [read $pin_table] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  lassign [split $line \t] name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $pin_table

# Check that no signal port was left to the placer
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  error "pins: $placed pins in $::env(FEQ_PIN_TABLE), the design has $ports signal ports"
}
puts "Pins: $placed signal pins placed from $::env(FEQ_PIN_TABLE)"
