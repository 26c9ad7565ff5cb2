# Routed timing of one mode at one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(FEQ_CORNER)
set mode $::env(FEQ_MODE)
set table_file $::env(FEQ_TABLE)
puts "Routed timing of $::env(FEQ_ODB), mode $mode at $corner"

# Read the corner's cells and the macros
# One corner a session, as sign-off times them, since several corners in one session mix the latencies of the
# divided clocks.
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

# Read the mode's sign-off constraints on the built trees
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
read_sdc $::env(FEQ_SDC)
set_propagated_clock [all_clocks]

# Write the worst slack of each clock and check
set table [open $table_file w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -path_group $clock -sort_by_slack]
    set worst ""
    set failing 0
    set endpoint ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq ""} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
      if {$slack < 0} {
        incr failing
      }
    }
    if {$worst eq ""} {
      continue
    }
    puts $table [join [list $mode $corner $clock $check [format %.1f $worst] $failing $endpoint] \t]
  }
}

# Write the worst paths out of and into each kind of macro
foreach master {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64} {
  set macros [get_cells -filter "ref_name == $master"]
  set inputs [get_pins -of_objects $macros -filter "direction == input"]
  set outputs [get_pins -of_objects $macros -filter "direction == output"]
  foreach {kind side check option pins} [list read max setup -through $outputs write max setup -to $inputs \
      write min hold -to $inputs] {
    set path [lindex [find_timing_paths -path_delay $side $option $pins -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    puts $table [join [list $mode $corner "$master $kind" $check [format %.1f $slack] [expr {$slack < 0}] \
      "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"] \t]
  }
}
close $table

# Keep the worst paths of the session
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
puts "Routed timing written to $table_file"
