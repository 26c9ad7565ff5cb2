# Clip counter ECO on the signed-off database

source $::env(FEQ_CONES)
source [file join [file dirname [info script]] eco_fill.tcl]
set report [open $::env(FEQ_ECO_REPORT) w]

proc eco_note {text} {
  puts $::report $text
  puts $text
}

# Read both corners, the signed-off database and its parasitics
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(FEQ_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FEQ_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
eco_note "ECO of the clip counters on $::env(FEQ_ODB)"

# Record the frozen cells and take the fill out
# Fill is put back under its own name wherever no new cell lands on it.
set fill [take_out_fill $block]
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [$inst getPlacementStatus]
}
eco_note "Frozen cells: [dict size $frozen]; fill cells taken out for the edit: [llength $fill]"
global_route -start_incremental

# Index the frozen registers by their RTL names
# The database keeps the escapes of bus indices, which the netlist's names lack.
proc register_key {name} {
  string map {\\ ""} [lindex [split $name \$] 0]
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    dict set registers [register_key [$inst getName]] $inst
  }
}

proc register_inst {name} {
  set key [register_key $name]
  if {![dict exists $::registers $key]} {
    error "ECO: no register $name in the database"
  }
  dict get $::registers $key
}

# Find or make the net of a reference from the patch's cones
proc reference_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    pin {
      set net [[[register_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "ECO: $name/$pin drives no net"
      }
      return $net
    }
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    port {
      return [[$::block findBTerm $name] getNet]
    }
    default {
      error "ECO: reference $reference is not handled"
    }
  }
}

proc new_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::added $inst
  return $inst
}

proc join_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Add the registers of the patch as scan flops
# Each takes its scan input and enable when it joins a chain below.
set added {}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master mate data output
  regsub {^DFFHQN} $master SDFH scan_master
  set flop [new_inst $scan_master [string map {\[ \\\[ \] \\\]} $name]]
  join_pin $flop D [reference_net $data]
  join_pin $flop QN [reference_net $output]
  lappend new_registers [list $flop [register_inst $mate]]
}
foreach entry $new_registers {
  set flop [lindex $entry 0]
  dict set registers [register_key [$flop getName]] $flop
}

# Add the gates of their cones
set unit_of {}
foreach entry $eco_gates {
  lassign $entry name master unit connections
  set gate [new_inst $master $name]
  dict set unit_of $name $unit
  foreach {pin reference} $connections {
    join_pin $gate $pin [reference_net $reference]
  }
}
eco_note "Added from the patch's netlist: [llength $new_registers] registers, [llength $eco_gates] gates"

# Decode a read of CLIP_CNT on the register port
# The decode reads the flops' inverted outputs: request high, bin request low, word address 0x009.
proc register_output {name} {
  [[register_inst $name] findITerm QN] getNet
}

proc new_net {name} {
  odb::dbNet_create $::block eco_clip_net_$name
}

proc new_gate {master name pins} {
  set gate [new_inst ${master}_ASAP7_75t_R eco_clip_$name]
  foreach {pin net} $pins {
    join_pin $gate $pin $net
  }
  return $gate
}

set address_low [new_net address_low]
new_gate AND5x1 address_low [list \
  A [register_output u_apb.u_cdc.reg_addr\[11\]] B [register_output u_apb.u_cdc.reg_addr\[10\]] \
  C [register_output u_apb.u_cdc.reg_addr\[9\]] D [register_output u_apb.u_cdc.reg_addr\[8\]] \
  E [register_output u_apb.u_cdc.reg_addr\[7\]] Y $address_low]
set address_mid [new_net address_mid]
new_gate AND4x1 address_mid [list \
  A [register_output u_apb.u_cdc.reg_addr\[6\]] B [register_output u_apb.u_cdc.reg_addr\[4\]] \
  C [register_output u_apb.u_cdc.reg_addr\[3\]] D [register_output u_est_ctrl.bin_request] Y $address_mid]
set address_high [new_net address_high]
new_gate NOR3x1 address_high [list \
  A [register_output u_apb.u_cdc.reg_addr\[5\]] B [register_output u_apb.u_cdc.reg_addr\[2\]] \
  C [register_output u_apb.u_cdc.reg_request] Y $address_high]
set select_n [new_net select_n]
new_gate NAND3x1 select [list A $address_low B $address_mid C $address_high Y $select_n]

# Put a gate ahead of each answer register
# The count reaches the answer only on a read of word 9, where the frozen read data is 0 and the refusal is 1,
# so an OR on each data bit and an AND on the refusal give the patched register file exactly.
proc answer_gate {answer master name pins} {
  set data [[register_inst $answer] findITerm D]
  set old [$data getNet]
  set out [new_net ${name}_d]
  $data disconnect
  $data connect $out
  new_gate $master $name [list {*}$pins A $old Y $out]
}

for {set bit 0} {$bit < 32} {incr bit} {
  set input [expr {$bit < 16 ? "a" : "b"}]
  set count [register_output u_clip_$input.count\[[expr {$bit % 16}]\]]
  set read [new_net read_$bit]
  new_gate NOR2x1 read_$bit [list A $select_n B $count Y $read]
  answer_gate u_apb.u_cdc.answer_rdata\[$bit\] OR2x2 answer_$bit [list B $read]
}
answer_gate u_apb.u_cdc.answer_error AND2x2 answer_error [list B $select_n]
eco_note "Added on the register port: [expr {[llength $added] - [llength $new_registers] - [llength $eco_gates]}] gates"

# Place each new cell where its connections pull it
# Registers sit beside the unit registers that the plan names, and gates at the mean of their pins, found by
# relaxation since many connect only to other new cells.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc anchor_of {name} {
  if {[dict exists $::unit_of $name] && [dict get $::unit_of $name] ne "-"} {
    set name [dict get $::unit_of $name]
  }
  foreach {pattern group} {
    u_clip_a.* u_fir_a.chan_data*  u_clip_b.* u_fir_b.chan_data*
    u_fir_a.result_clip* u_fir_a.result\\\[*  u_fir_b.result_clip* u_fir_b.result\\\[*
    u_fir_a.bus_clip* u_fir_a.bus_data*  u_fir_b.bus_clip* u_fir_b.bus_data*
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return ""
}

set position {}
set anchored {}
foreach inst $added {
  set group [anchor_of [$inst getName]]
  if {$group ne ""} {
    set points {}
    dict for {key register} $registers {
      if {[string match $group $key]} {
        lappend points [centre $register]
      }
    }
    if {$points eq ""} {
      error "ECO: no registers $group to place [$inst getName] beside"
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict set position $inst [list $x $y]
    dict set anchored $inst 1
  }
}

set added_names {}
foreach inst $added {
  dict set added_names [$inst getName] 1
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    if {[dict exists $anchored $inst]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $added_names [$neighbour getName]]} {
          if {![dict exists $position $neighbour]} {
            continue
          }
          lassign [dict get $position $neighbour] x y
        } else {
          lassign [centre $neighbour] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {$xs eq ""} {
      set point $middle
    } else {
      set point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    dict set position $inst $point
  }
}
foreach inst $added {
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells around the frozen ones, which stay locked
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name]} {
    $inst setPlacementStatus [dict get $frozen $name]
  }
}
set distance 0.0
foreach inst $added {
  lassign [dict get $position $inst] x y
  lassign [centre $inst] cx cy
  set distance [expr {max($distance, (abs($cx - $x) + abs($cy - $y)) / double($dbu))}]
}
eco_note [format "Placed %d new cells, the farthest %.1f um from its target" [llength $added] $distance]

# Hang each new register on a leaf of its own tree and in a chain of its own domain
# It joins the clock net of the nearest register clocked like its mate, and goes into the chain just ahead of that
# register, so no chain end moves and no hop between domains is added.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [[$net get1stBTerm] getName]
    }
    set cell [$driver getInst]
    if {[string match u_clocks.u_est_cg.* [$cell getName]]} {
      return clk_est
    }
    switch -glob [[$cell getMaster] getName] {
      ICG* {return [$cell getName]}
      AO22* {set input A1}
      default {set input A}
    }
    set net [[$cell findITerm $input] getNet]
  }
  error "ECO: no clock root found for [$inst getName]"
}

set roots {}
dict for {key register} $registers {
  if {[dict exists $frozen [$register getName]] && [$register findITerm SI] ne "NULL"} {
    dict set roots $register [clock_root $register]
  }
}
set stitched {}
foreach entry $new_registers {
  lassign $entry flop mate
  set domain [dict get $roots $mate]
  lassign [centre $flop] x y
  set best ""
  set best_distance 0
  dict for {register root} $roots {
    if {$root ne $domain} {
      continue
    }
    lassign [centre $register] rx ry
    set d [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $d < $best_distance} {
      set best $register
      set best_distance $d
    }
  }
  join_pin $flop CLK [[$best findITerm CLK] getNet]
  join_pin $flop SE [[$best findITerm SE] getNet]

  # Take the next register's scan input, and feed it from the new flop
  set scan_input [$best findITerm SI]
  set scan_net [$scan_input getNet]
  join_pin $flop SI $scan_net
  $scan_input disconnect
  $scan_input connect [[$flop findITerm QN] getNet]
  dict set roots $flop $domain
  lappend stitched [list [$flop getName] [$best getName] $domain [format %.1f [expr {$best_distance / double($dbu)}]]]
}
foreach line $stitched {
  lassign $line name next domain distance
  eco_note "  $name: $domain, clocked and stitched ahead of $next, $distance um away"
}

# Put the fill back where no new cell stands, then fill the gaps left beside the new cells
lassign [put_back_fill $block $fill $added ECO_FILLER_EDIT_] restored under new_fill
eco_note "Fill: $restored cells put back, $under taken out under new cells, $new_fill added in the gaps beside them"

# Route again every net that gained or lost a pin
set touched [unroute_nets $added]
eco_note "Nets routed again for the edit: $touched"
global_route -end_incremental
detailed_route -output_drc $::env(FEQ_ECO_DRC) -verbose 1
write_db $::env(FEQ_EDIT_ODB)
set names [open $::env(FEQ_NEW_CELLS) w]
foreach inst $added {
  puts $names [$inst getName]
}
close $names
eco_note "Edited database: $::env(FEQ_EDIT_ODB)"
close $report
