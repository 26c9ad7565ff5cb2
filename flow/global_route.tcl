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

source [file join [file dirname [info script]] report_stage.tcl]
report_stage grt
