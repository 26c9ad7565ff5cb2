# Scan chain description

read_db $::env(FEQ_ODB)
set block [ord::get_db_block]
set database [file tail $::env(FEQ_ODB)]

# Read a net's single driver as {instance pin}, or {port name} where a port drives it
proc driver_of {net} {
  set iterm [$net getFirstOutput]
  if {$iterm ne "NULL"} {
    return [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  error "scan chains: net [$net getName] has no driver"
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Find the ports and the divider gate in the fan-in of a clock pin
# Every input of a combinational cell is followed, so a mux shows both its clocks and its select, while a
# clock gate is followed through its clock input only. Results are kept per net.
set clock_cones {}
proc clock_cone {net} {
  global clock_cones
  set name [$net getName]
  if {[dict exists $clock_cones $name]} {
    return [dict get $clock_cones $name]
  }
  lassign [driver_of $net] inst pin
  if {$inst eq "port"} {
    set cone [list ports [list $pin] divided 0]
  } else {
    set master [[$inst getMaster] getName]
    set divided 0
    if {[string match ICG* $master]} {
      set inputs [list [$inst findITerm CLK]]
      set divided [string match u_clocks.u_est_cg.* [plain_name $inst]]
    } elseif {[[$inst getMaster] isSequential]} {
      error "scan chains: clock net $name is driven by register [plain_name $inst]"
    } else {
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    set ports {}
    foreach iterm $inputs {
      set input_net [$iterm getNet]
      if {$input_net eq "NULL"} {
        error "scan chains: [plain_name $inst] has [[$iterm getMTerm] getName] unconnected on a clock path"
      }
      set upstream [clock_cone $input_net]
      lappend ports {*}[dict get $upstream ports]
      set divided [expr {$divided || [dict get $upstream divided]}]
    }
    set cone [list ports [lsort -unique $ports] divided $divided]
  }
  dict set clock_cones $name $cone
  return $cone
}

# Name the functional clock of a register and check that scan_clk reaches it
proc clock_domain {inst} {
  set cone [clock_cone [[$inst findITerm CLK] getNet]]
  set ports [dict get $cone ports]
  if {"scan_clk" ni $ports} {
    error "scan chains: scan_clk does not reach [plain_name $inst]"
  }
  set functional [lsearch -all -inline -not -regexp $ports {^scan_(clk|mode)$}]
  if {[llength $functional] != 1} {
    error "scan chains: [plain_name $inst] has clock sources {$ports}"
  }
  if {[dict get $cone divided]} {
    if {$functional ne "clk_dsp"} {
      error "scan chains: [plain_name $inst] is behind the divider but on $functional"
    }
    return clk_est
  }
  return [lindex $functional 0]
}

# Follow a scan enable pin back to scan_en through buffers, hold buffers and pairs of inverters
# Placement repair may buffer the enable tree with clock inverters, which count as inverters.
# Results are kept per net as the number of inversions from scan_en.
set enable_nets {}
proc check_enable {inst} {
  global enable_nets
  set net [[$inst findITerm SE] getNet]
  set visited {}
  while {![dict exists $enable_nets [$net getName]]} {
    lassign [driver_of $net] driver pin
    if {$driver eq "port" && $pin eq "scan_en"} {
      dict set enable_nets [$net getName] 0
      break
    }
    if {$driver eq "port"} {
      error "scan chains: scan enable of [plain_name $inst] comes from port $pin"
    }
    switch -glob [[$driver getMaster] getName] {
      BUF* - HB* {lappend visited [list [$net getName] 0]}
      INV* - CKINV* {lappend visited [list [$net getName] 1]}
      default {error "scan chains: scan enable of [plain_name $inst] passes through [plain_name $driver]"}
    }
    set net [[$driver findITerm A] getNet]
  }
  set inversions [dict get $enable_nets [$net getName]]
  foreach step [lreverse $visited] {
    lassign $step name inverting
    set inversions [expr {($inversions + $inverting) % 2}]
    dict set enable_nets $name $inversions
  }
  if {$inversions} {
    error "scan chains: scan enable of [plain_name $inst] is inverted from scan_en"
  }
}

# Trace each chain back from its scan_out port
# Buffers and hold buffers pass the bit on, an inverter complements it, a scan flop passes its scan input
# out inverted on QN and a lockup latch passes its data input out on Q. Anything else ends the trace.
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_out\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {[llength $chain_ports] == 0} {
  error "scan chains: no scan_out ports in $database"
}
set chains {}
set on_chain {}
foreach output_port $chain_ports {
  set net [[$block findBTerm $output_port] getNet]
  set elements {}
  set path_inversions 0
  set output_inversions -1
  set buffers 0
  set inverters 0
  while {1} {
    lassign [driver_of $net] inst pin
    if {$inst eq "port"} {
      break
    }
    set master [[$inst getMaster] getName]
    switch -glob $master {
      SDFH* - DLL* {
        if {$output_inversions < 0} {
          set output_inversions [expr {$path_inversions % 2}]
        } else {
          lset elements end 4 [expr {([lindex $elements end 4] + $path_inversions) % 2}]
        }
        set path_inversions 0
        if {[dict exists $on_chain [$inst getName]]} {
          error "scan chains: [plain_name $inst] is on two chains or twice on one"
        }
        dict set on_chain [$inst getName] 1
        if {[string match SDFH* $master]} {
          check_enable $inst
          lassign {flop SI} kind data_pin
        } else {
          lassign {lockup D} kind data_pin
        }
        switch $pin {
          QN {set own 1}
          Q {set own 0}
          default {error "scan chains: [plain_name $inst] drives the chain from $pin"}
        }
        lappend elements [list $kind [plain_name $inst] $data_pin $pin $own [clock_domain $inst]]
        set net [[$inst findITerm $data_pin] getNet]
      }
      BUF* - HB* {
        incr buffers
        set net [[$inst findITerm A] getNet]
      }
      INV* - CKINV* {
        incr inverters
        incr path_inversions
        set net [[$inst findITerm A] getNet]
      }
      default {
        error "scan chains: $output_port passes through [plain_name $inst] ($master)"
      }
    }
    if {$net eq "NULL"} {
      error "scan chains: $output_port is cut at [plain_name $inst]"
    }
  }
  if {![string match {scan_in\[*\]} $pin]} {
    error "scan chains: $output_port starts at port $pin"
  }
  if {[llength $elements] == 0} {
    error "scan chains: $output_port is driven from $pin without a scan flop"
  }
  lset elements end 4 [expr {([lindex $elements end 4] + $path_inversions) % 2}]
  dict set chains $output_port [list input $pin output_invert $output_inversions elements [lreverse $elements] \
    buffers $buffers inverters $inverters]
}

# List the registers left off the chains
set unchained {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]] && ![dict exists $on_chain [$inst getName]]} {
    lappend unchained [list [plain_name $inst] [$master getName]]
  }
}
set unchained [lsort -index 0 $unchained]
foreach entry $unchained {
  if {[string match SDF* [lindex $entry 1]] && ![string match spare_* [lindex $entry 0]]} {
    error "scan chains: scan flop [lindex $entry 0] is on no chain"
  }
}

# Write the description
set out [open $::env(FEQ_CHAINS) w]
puts $out "# Quanzhou-FEQ scan chains of block feq
#
# Written by flow/write_scan_chains.tcl, which traced every chain by connectivity from its
# scan_out port back to its scan_in port in the database $database.
#
# Format: one record a line, fields separated by blanks, '#' starts a comment.
#
#   setup PORT VALUE
#       State of a control input during shift: 0 or 1, held for the whole shift, clock for the
#       shift clock, whose rising edge moves every chain on by one bit, or free where shift does
#       not depend on the input. The converter and APB inputs are free as well.
#   unchained INSTANCE MASTER
#       Register or memory macro on no chain, spare flops among them. Shift neither loads nor
#       observes it.
#   chain INDEX IN OUT LENGTH LOCKUPS OUT_INVERT DOMAINS
#       IN and OUT are the chain's ports. LENGTH counts its scan flops, so a bit at IN appears
#       at OUT after exactly LENGTH rising edges of scan_clk. LOCKUPS counts its lockup latches,
#       which add no cycle, since each is open while scan_clk is low. OUT_INVERT is 1 where the
#       path from the last element to OUT inverts. DOMAINS lists the functional clocks of the
#       chain's segments, from IN to OUT, joined by '+'.
#   POSITION KIND INSTANCE DATA_PIN OUTPUT_PIN INVERT DOMAIN
#       One line for each element of the chain above it, POSITION 0 next to IN. KIND is flop or
#       lockup. INSTANCE is the name in the netlist, without the escape that Verilog adds. The
#       element takes the chain on DATA_PIN and passes it on from OUTPUT_PIN. INVERT is 1 where
#       OUTPUT_PIN holds the complement of the previous element's output pin (or of IN for
#       POSITION 0), counting the element and any inverter on the way. DOMAIN is the functional
#       clock of the element (for a lockup latch, the clock of the segment that it ends). In shift
#       every element is clocked by scan_clk.
#
# The bit at OUT after LENGTH shifts is the bit at IN, complemented where the sum of every INVERT
# of the chain and OUT_INVERT is odd.
"

# Test-mode setup
# The functional clocks and resets are free, because the clock muxes pass scan_clk alone while scan_mode is
# high and no register on a chain has an asynchronous reset.
puts $out "setup scan_mode 1"
puts $out "setup scan_en 1"
puts $out "setup scan_clk clock"
foreach port {clk_dsp pclk rst_dsp_n presetn} {
  puts $out "setup $port free"
}
puts $out ""
foreach entry $unchained {
  puts $out "unchained [join $entry { }]"
}

set total_flops 0
set total_lockups 0
puts [format "%-6s %-11s %-12s %6s %8s %8s %10s %7s  %s" chain in out length lockups buffers inverters polarity domains]
foreach output_port $chain_ports {
  set chain [dict get $chains $output_port]
  set elements [dict get $chain elements]
  set length 0
  set lockups 0
  set domains {}
  set inverts [dict get $chain output_invert]
  foreach element $elements {
    lassign $element kind name data_pin output_pin invert domain
    if {$kind eq "flop"} {
      incr length
      if {$domain ne [lindex $domains end]} {
        lappend domains $domain
      }
    } else {
      incr lockups
    }
    incr inverts $invert
  }
  regexp {\[([0-9]+)\]} $output_port -> index
  puts $out ""
  puts $out "chain $index [dict get $chain input] $output_port $length $lockups [dict get $chain output_invert] [join $domains +]"
  set position 0
  foreach element $elements {
    puts $out "$position [join $element { }]"
    incr position
  }
  puts [format "%-6s %-11s %-12s %6d %8d %8d %10d %7s  %s" $index [dict get $chain input] $output_port $length \
    $lockups [dict get $chain buffers] [dict get $chain inverters] [expr {$inverts % 2 ? "invert" : "true"}] \
    [join $domains +]]
  incr total_flops $length
  incr total_lockups $lockups
}
close $out
puts "Scan chains: [llength $chain_ports] chains, $total_flops flops, $total_lockups lockup latches,\
  [llength $unchained] registers and macros unchained, written to $::env(FEQ_CHAINS)"
