# Spare flop clocks

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the ungated net of a register's clock and the domain that it belongs to
# The walk passes unit clock gates and stops at the divider gate (clk_est) or a clock mux, whose output carries
# the domain's clock to every register and gate behind it.
proc ungated_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set cell [$driver getInst]
    if {[string match u_clocks.u_est_cg.* [$cell getName]]} {
      return [list clk_est $net]
    }
    switch -glob [[$cell getMaster] getName] {
      AO22* {
        set port [[[$cell findITerm A1] getNet] get1stBTerm]
        return [list [expr {$port eq "NULL" ? "none" : [$port getName]}] $net]
      }
      ICG* {set net [[$cell findITerm CLK] getNet]}
      BUF* - INV* {set net [[$cell findITerm A] getNet]}
      default {return {}}
    }
  }
  return {}
}

proc centre {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Collect the placed registers with their domains, and the spare flops by group
set registers {}
set root_nets {}
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^spare_([^_]+)_flop} [$inst getName] -> group]} {
    dict lappend groups $group $inst
    continue
  }
  set clock [ungated_clock $inst]
  if {[llength $clock] == 0} {
    continue
  }
  lassign $clock domain net
  dict set root_nets $domain $net
  lappend registers [list $domain {*}[centre $inst]]
}
if {[llength $registers] == 0} {
  error "spare clocks: no clocked register found"
}

# Give each group the domain of most of its 24 nearest registers
set neighbours 24
set summary {}
dict for {group flops} $groups {
  lassign [centre [lindex $flops 0]] x y
  set distances [lmap register $registers {
    list [lindex $register 0] [expr {abs([lindex $register 1] - $x) + abs([lindex $register 2] - $y)}]
  }]
  set votes {}
  foreach entry [lrange [lsort -real -index 1 $distances] 0 [expr {$neighbours - 1}]] {
    dict incr votes [lindex $entry 0]
  }
  set domain [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  set net [dict get $root_nets $domain]
  foreach flop $flops {
    [$flop findITerm CLK] connect $net
  }
  dict incr summary $domain [llength $flops]
}
puts "Spare clocks: [join [lmap {domain count} $summary {string cat "$count flops on $domain"}] {, }]"

# Clock the second flop of each group nearest a pclk register from pclk
# The pclk registers are too few to win the vote in any group, so each gets a pclk spare flop within the reach of
# its nearest group. The scan stitch calls this once its incremental placement has set the registers' places, so the
# flops change clock after that placement and no design cell moves for them.
proc spare_pclk_flops {} {
  set block [ord::get_db_block]
  set groups {}
  set pclk_registers {}
  set pclk_net ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_([^_]+)_} $name -> group]} {
      set box [$inst getBBox]
      if {![dict exists $groups $group]} {
        dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign [dict get $groups $group] left bottom right top
      dict set groups $group [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
        [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    } elseif {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      lassign [ungated_clock $inst] domain net
      if {$domain eq "pclk"} {
        lappend pclk_registers [centre $inst]
        set pclk_net $net
      }
    }
  }
  if {[llength $pclk_registers] == 0} {
    error "spare clocks: no pclk register found"
  }

  # Take each pclk register's nearest group, measured between centres as the spare list does
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set chosen {}
  foreach point $pclk_registers {
    lassign $point x y
    set nearest ""
    set nearest_distance 1e12
    dict for {group box} $groups {
      lassign $box left bottom right top
      set distance [expr {abs(($left + $right) / 2.0 / $dbu - $x) + abs(($bottom + $top) / 2.0 / $dbu - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $group
        set nearest_distance $distance
      }
    }
    dict set chosen $nearest 1
  }
  foreach group [dict keys $chosen] {
    set flop [$block findInst spare_${group}_flop1]
    if {$flop eq "NULL"} {
      error "spare clocks: group $group has no flop1"
    }
    [$flop findITerm CLK] connect $pclk_net
  }
  puts "Spare clocks: pclk on flop1 of groups [join [lsort -dictionary [dict keys $chosen]] {, }]"
}
