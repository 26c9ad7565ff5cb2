# Slack of named ports in one timer session

foreach library $::env(FEQ_LIBS) {
  read_liberty $library
}
read_verilog $::env(FEQ_NETLIST)
link_design $::env(FEQ_TOP)

# Read the constraints, then the parasitics after their loads, as the view was written
read_sdc $::env(FEQ_SDC)
if {[info exists ::env(FEQ_SPEF)]} {
  read_spef $::env(FEQ_SPEF)
}

# Report the worst setup and hold slack through each port
foreach name $::env(FEQ_PORTS) {
  set port [get_ports $name]
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {kind delay} {setup max hold min} {
    set slacks [lmap end [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
      get_property $end slack
    }]
    if {[llength $slacks]} {
      puts "ARC $name $kind [tcl::mathfunc::min {*}$slacks]"
    } else {
      puts "ARC $name $kind none"
    }
  }
}
puts "ARC finished"
