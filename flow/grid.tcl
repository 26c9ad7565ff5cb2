# Power grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps, with M7 straps as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Put the M7 supply pins on the block's own tracks
# The top owns every third M7 track (those a multiple of three from the first), so VDD takes the first free track
# inside the core and VSS the one 42 tracks on; both repeat every 84 tracks (5.376 um).
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
lassign [$m7_grid getGridPatternX 0] track_origin track_count track_step
set m7_width 0.032
set core_left [[$block getCoreArea] xMin]
set first [expr {int(ceil(double($core_left - $track_origin) / $track_step)) + 1}]
while {$first % 3 == 0} {
  incr first
}
set strap_center [expr {$track_origin + $first * $track_step}]
set strap_offset [expr {double($strap_center - $core_left) / $dbu}]
set strap_pitch [expr {84.0 * $track_step / $dbu}]
set strap_spacing [expr {42.0 * $track_step / $dbu - $m7_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER

# Join the layers
# The M6 to M7 cuts are spread to 80 nm, since pdngen's own 34 nm breaks the V6 spacing rule.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# Macros, whose supply pins run on M4 under the M5 straps
# The macros draw 52 of the 73.5 mW of the workload at 0.800 ns through a few M4 to M5 cuts, so the snapshot
# macros dropped 2 to 3 times as much as the logic around them. Over every macro the M5 straps come at half the
# core pitch, and they join the M6 straps there too.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
