# New paths of the release 2.1 edit, one mode at one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(FEQ_CORNER)
set mode $::env(FEQ_MODE)
set table_file $::env(FEQ_TABLE)
puts "New paths of $::env(FEQ_ODB), mode $mode at $corner"

# Read the corner's cells and the macros
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(FEQ_ODB)
read_spef $::env(FEQ_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
read_sdc $::env(FEQ_SDC)
set_propagated_clock [all_clocks]

# Take the output of every spare cell that the edit used, and each pin that its net reaches
set changes [open $::env(FEQ_CHANGES)]
gets $changes
set outputs {}
while {[gets $changes line] >= 0} {
  lassign [split $line \t] spare master function
  if {$function eq "scan hop"} {
    continue
  }
  if {$function eq "GATE_OFF register"} {
    set flop $spare
  }
  set pin [get_pins -quiet "$spare/Y $spare/QN"]
  if {[llength $pin] != 1} {
    error "no single output on $spare"
  }
  lappend outputs $pin $function
}
close $changes

set table [open $table_file w]
proc row {name check value failing endpoint} {
  puts $::table [join [list $::mode $::corner $name $check [format %.1f $value] $failing $endpoint] \t]
}

# Report the worst setup and hold through each output, and its slew
foreach {pin function} $outputs {
  set name [get_full_name $pin]
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -through $pin -path_delay $side -sort_by_slack] 0]
    if {$path eq ""} {
      row $name $check 0 0 "no path ($function)"
      continue
    }
    set slack [get_property $path slack]
    row $name $check $slack [expr {$slack < 0}] [get_full_name [get_property $path endpoint]]
  }
  row $name slew [get_property $pin slew_max] 0 "$function"
}

# Report the paths into the new flop and the clock gating check at each enable
foreach endpoint [concat [get_pins -quiet $flop/D] [get_pins -quiet $flop/SI] \
    [get_pins -quiet {u_fft_cg.u_icg/ENA u_adapt_cg.u_icg/ENA}]] {
  set name [get_full_name $endpoint]
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -to $endpoint -path_delay $side -sort_by_slack] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {[string match *ENA $name]} {
      set check "gating $check"
    }
    row $name $check $slack [expr {$slack < 0}] [get_full_name [get_property $path startpoint]]
  }
}
close $table
