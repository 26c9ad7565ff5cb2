# Placement gate on a broken layout

foreach library $::env(FEQ_LIBS) {
  read_liberty $library
}
read_db $::env(FEQ_ODB)
read_sdc tests/cases/place_gate_bad.sdc

# Free one macro and take one cell off its supply
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    break
  }
}
foreach inst [$block getInsts] {
  set supply [$inst findITerm VDD]
  if {![[$inst getMaster] isBlock] && $supply ne "NULL"} {
    $supply disconnect
    puts "Took [$inst getName] off VDD"
    break
  }
}

source flow/check_place.tcl
