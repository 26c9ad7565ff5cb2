# Stage database to DEF and netlist

read_db $::env(FEQ_ODB)
write_def $::env(FEQ_DEF)
if {[info exists ::env(FEQ_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL*} $::env(FEQ_NETLIST)
}
