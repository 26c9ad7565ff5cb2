# Clock tree queries

proc tree_cell {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Walk a tree from its root net down to the pins that are no tree buffers
proc walk_tree {net_name} {
  set block [ord::get_db_block]
  set sinks {}
  set drivers {}
  set trunks {}
  set queue [list [$block findNet $net_name]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_cell $inst]} {
        set output [$inst findITerm Y]
        lappend drivers $output
        lappend queue [$output getNet]
      } else {
        lappend sinks $iterm
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend trunks [$net getName]
    }
  }
  list $sinks $drivers $trunks
}

# Register clock pins of a tree, macros and gates aside
proc tree_sinks {net_name} {
  set registers {}
  foreach iterm [lindex [walk_tree $net_name] 0] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  return $registers
}

proc tree_drivers {net_name} {
  lindex [walk_tree $net_name] 1
}

proc tree_trunks {net_name} {
  lindex [walk_tree $net_name] 2
}

# The tree whose root stands behind a net, through the buffers at the head
proc tree_of_net {net_name} {
  foreach root $::feq_tree_roots {
    set net [[ord::get_db_block] findNet [lindex $root 1]]
    while {$net ne "NULL"} {
      if {[$net getName] eq $net_name} {
        return $root
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      if {[$inst findITerm $input] eq "NULL"} {
        break
      }
      set net [[$inst findITerm $input] getNet]
    }
  }
  error "no clock tree behind $net_name"
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rising-edge clock arrival at a pin, midway between early and late
proc pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Mean, least and greatest arrival over a sample of pins
proc arrival_stats {iterms clock corner {limit 400}} {
  set step [expr {max(1, [llength $iterms] / $limit)}]
  set times {}
  for {set index 0} {$index < [llength $iterms]} {incr index $step} {
    set iterm [lindex $iterms $index]
    set time [pin_arrival [get_pins [$iterm getName]] $clock $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "no arrival of $clock at the sampled pins"
  }
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]
}

proc mean_arrival {iterms clock corner} {
  lindex [arrival_stats $iterms $clock $corner] 0
}
