# Worst slack of the hand-off views in a plain timer session

foreach library $::env(FEQ_LIBS) {
  read_liberty $library
}
read_verilog $::env(FEQ_NETLIST)
link_design feq

# Read the parasitics, then the constraints, in the order that sign-off reads them
read_spef $::env(FEQ_SPEF)
read_sdc $::env(FEQ_SDC)

# Report the worst slack of each kind and the endpoints left unconstrained
puts "FIGURE setup [sta::format_time [sta::worst_slack_cmd max] 4]"
puts "FIGURE hold [sta::format_time [sta::worst_slack_cmd min] 4]"
check_setup -verbose -unconstrained_endpoints
report_checks -path_delay max -digits 4 -format end -group_path_count 1
report_checks -path_delay min -digits 4 -format end -group_path_count 1

# Report the clock arrival at each reference pin of the port budgets
foreach {clock name} $::env(FEQ_REFERENCE_PINS) {
  sta::with_output_to_variable text [list report_arrival -digits 4 [get_pins $name]]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    puts "REFERENCE $clock $early $late"
  }
}
puts "FIGURE finished"
