# Macro placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# Pin channel beside each macro, wide enough for its hold buffers
set channel 5.0

proc find_macro {unit} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${unit}.*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro in $unit"
}

proc on_site {x} {
  global core_left site_width
  expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}
}

# Place one macro flush with its edge and keep its pin channel free of other logic
# The pins lie on the west side of the master, so R0 and MX face them west, MY and R180 east.
proc place_on_edge {unit edge x orient} {
  global block dbu core_bottom core_top channel
  set inst [find_macro $unit]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [on_site $x]
  set y [expr {$edge eq "north" ? $core_top - $height : $core_bottom}]

  # Flip the north macros, so that their pins fall on the M4 tracks as those of the south ones do
  if {$edge eq "north"} {
    set orient [dict get {R0 MX MY R180} $orient]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM

  set channel_left [expr {$orient in {R0 MX} ? $x - $channel : $x + $width}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($channel_left * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round(($channel_left + $channel) * $dbu)}] [expr {round(($y + $height) * $dbu)}]]
  $blockage setSoft
  return [expr {$x + $width}]
}

# Snapshot macros of each input face each other across one channel, just east of their filter quarter
# Both macros of a pair take the same write data and address, which then reach every pin from that channel
# and need not cross a macro.
set quarter [expr {($core_left + $core_right) / 2}]
set pair_left $quarter
set pair_middle [place_on_edge u_snap_a0 north $pair_left MY]
set pair_right [place_on_edge u_snap_a1 north [expr {$pair_middle + 2 * $channel}] R0]
place_on_edge u_snap_b0 south $pair_left MY
place_on_edge u_snap_b1 south [expr {$pair_middle + 2 * $channel}] R0

# Average and FFT macros on alternate edges, so that no column holds two of them
# A micron stands between the snapshot pair and the next macro, whose obstructions reach their edges.
set column [expr {$pair_right + 1.0}]
set column [place_on_edge u_avg_b south $column MY]
set column [place_on_edge u_avg_a north $column R0]
set column [place_on_edge u_fft_ram1 south $column R0]
set column [place_on_edge u_fft_ram0 north $column R0]
if {$column > $core_right} {
  error "macros overrun the core by [expr {$column - $core_right}] um"
}
