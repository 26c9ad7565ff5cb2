# Timing repair

set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Repair setup with the delay cells barred
repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(TNS_END_PERCENT) -verbose

# Repair hold with the delay cells freed for this step alone
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $hold_cells
