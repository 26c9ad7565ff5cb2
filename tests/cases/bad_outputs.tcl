# Output stage with a register moved from its pin

read_db $::env(FEQ_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Move the register of chan_a_data[0] 10 um west, out of its region
set net [[$block findBTerm {chan_a_data[0]}] getNet]
while {[[set inst [[$net getFirstOutput] getInst]] findITerm CLK] eq "NULL"} {
  set net [[$inst findITerm A] getNet]
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 10 * $dbu}] $y
puts "Moved [$inst getName] 10 um west"
write_db $::env(FEQ_BAD_ODB)
