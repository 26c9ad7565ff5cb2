# Final netlist and DEF

read_db $::env(FEQ_ODB)

# Write the layout with its routing obstructions
# The flow's own final DEF leaves out the reserved M7 tracks, which the abstract check needs.
write_def $::env(FEQ_DEF)

# Find the cells without signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "Netlist: [llength $physical] masters without signal pins left out"

# Write the flat netlist without them
write_verilog -remove_cells $physical $::env(FEQ_NETLIST)
