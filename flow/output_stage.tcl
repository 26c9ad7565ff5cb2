# Output stage at the east edge

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set endcap_width [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Find the cells from a pin back to its register, the register last
proc output_path {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set cells {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "no register drives $port"
    }
    set inst [$driver getInst]
    lappend cells $inst
    if {[$inst findITerm CLK] ne "NULL"} {
      return $cells
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Drive each pin from an output buffer of its own
# The buffer and the wire to the pin are kept from every later repair, so that any delay for the output hold
# goes between the register and the buffer, never between the buffer and the pin.
set output_buffer BUFx2_ASAP7_75t_R
set stages {}
foreach input {a b} {
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match "chan_${input}_*" [$bterm getName]] ? [$bterm getName] : [continue]}
  }]]
  foreach port $ports {
    set path [output_path $port]
    set register [lindex $path end]
    if {![string match "u_fir_${input}.chan_*" [$register getName]] || [llength $path] != 2} {
      error "$port is driven by [lmap inst $path {$inst getName}], not through one inverter by an output register"
    }
    set port_net [[$block findBTerm $port] getNet]
    set buffer [insert_buffer -buffer_cell $output_buffer -net [$port_net getName] \
      -buffer_name chan_${input}_output -net_name chan_${input}_output]
    set buffer [$block findInst [get_full_name $buffer]]
    $port_net setDoNotTouch 1
    dict lappend stages $input [list $register [lindex $path 0] $buffer]
  }
  puts "Output stage $input: [llength $ports] pins, each with an output buffer"
}

# Find the free column east of the last macros
# The macro that reaches furthest east stands on the north edge. Below it the column runs on through rows that
# are free further west, where the clock and hold cells of the registers find room outside the region.
set last ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ($last eq "" || [[$inst getBBox] xMax] > [[$last getBBox] xMax])} {
    set last $inst
  }
}
set column_left [expr {[$core xMin] + (([[$last getBBox] xMax] - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
set column_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $column_left && [$box xMax] == [$core xMax] && [$box yMax] <= [[$last getBBox] yMin]} {
    dict set column_rows [$box yMin] $row
  }
}
set column_rows [lmap y [lsort -integer -decreasing [dict keys $column_rows]] {dict get $column_rows $y}]
puts "Output column east of [$last getName]: x [microns $column_left] to [microns [$core xMax]] um,\
  [llength $column_rows] whole rows below it"

# Set each input's stages one to a row, in pin order from the top, A above B
# Every register, inverter and buffer is fixed, so that no later step moves a register away from its pin. The
# inverter and buffer are also kept from sizing, and the net between them from buffering, which placement repair
# once did on one output. The registers cannot be, since the scan stitch and the clock tree connect their pins
# later, so each has room to grow east of it.
foreach input {a b} {
  set count [llength [dict get $stages $input]]
  if {[llength $column_rows] < $count} {
    error "the column has [llength $column_rows] free rows, and the output stage of $input needs $count"
  }
  set rows [lrange $column_rows 0 [expr {$count - 1}]]
  set column_rows [lrange $column_rows $count end]

  set region [odb::dbRegion_create $block chan_${input}_output]
  $region setRegionType EXCLUSIVE
  set top [[[lindex $rows 0] getBBox] yMax]
  set bottom [[[lindex $rows end] getBBox] yMin]
  odb::dbBox_create $region $column_left $bottom [$core xMax] $top
  set group [odb::dbGroup_create $region chan_${input}_output]

  foreach stage [lreverse [dict get $stages $input]] row $rows {
    lassign $stage register inverter buffer
    set y [[$row getBBox] yMin]
    set x_buffer [expr {[$core xMax] - $endcap_width - [[$buffer getMaster] getWidth]}]
    set x_inverter [expr {$x_buffer - [[$inverter getMaster] getWidth]}]
    foreach inst $stage x [list $column_left $x_inverter $x_buffer] {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      $group addInst $inst
    }
    $inverter setDoNotTouch 1
    $buffer setDoNotTouch 1
    [[$buffer findITerm A] getNet] setDoNotTouch 1
  }
  puts "Output region chan_${input}_output: x [microns $column_left] to [microns [$core xMax]],\
    y [microns $bottom] to [microns $top] um, $count registers with their inverters and buffers"
}
