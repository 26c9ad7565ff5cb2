# Placement repair

source [file join [file dirname [info script]] dont_use.tcl]

# Hold setup repair alone ahead of the trees
# The stock step repairs setup and hold together, but hold with ideal clocks answers a skew that the built trees
# do not have, so its call is held to setup and hold waits for the trees.
if {[info commands ::feq_repair_timing_both] eq ""} {
  rename ::repair_timing ::feq_repair_timing_both
  proc ::repair_timing {args} {
    ::feq_repair_timing_both -setup {*}$args
  }
}
