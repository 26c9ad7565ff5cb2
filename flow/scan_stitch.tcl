# Scan chain stitching

# Clock the spare flops, which stay out of every chain
source [file join [file dirname [info script]] spare_clocks.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set chain_limit 700

# Find the root of a register's clock
# clk_est starts at the divider gate, the unit gates behind it belong to clk_est, and each clock mux is followed
# through its functional input.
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
      ICG* {set input CLK}
      AO22* {set input A1}
      default {set input A}
    }
    set net [[$cell findITerm $input] getNet]
  }
  error "scan stitch: no clock root found for [$inst getName]"
}

proc centre {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Order cells in horizontal bands, each band run the other way, from the bottom up or from the top down
proc serpentine {cells upward} {
  if {[llength $cells] < 2} {
    return $cells
  }
  set xs [lmap cell $cells {lindex $cell 1}]
  set ys [lmap cell $cells {lindex $cell 2}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1.0)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $bottom, 1.0)}]
  set band [expr {2.0 * sqrt($width * $height / [llength $cells])}]
  set bands {}
  foreach cell $cells {
    dict lappend bands [expr {int(([lindex $cell 2] - $bottom) / $band)}] $cell
  }
  set order {}
  set eastward 1
  foreach index [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
    set row [lsort -real -index 1 [dict get $bands $index]]
    lappend order {*}[expr {$eastward ? $row : [lreverse $row]}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Collect the scan flops by domain
set members {}
set domain_of {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set domain [clock_root $inst]
  dict set domain_of $inst $domain
  dict lappend members $domain [list $inst {*}[centre $inst]]
}
set total [dict size $domain_of]

# Share the chains between domains by their flop counts, largest remainders first
set chains_of {}
set remainders {}
dict for {domain cells} $members {
  set share [expr {double($chain_count) * [llength $cells] / $total}]
  dict set chains_of $domain [expr {int($share)}]
  lappend remainders [list $domain [expr {$share - int($share)}]]
}
set spare [expr {$chain_count - [tcl::mathop::+ {*}[dict values $chains_of]]}]
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$spare - 1}]] {
  dict incr chains_of [lindex $entry 0]
}

# Cut each domain into strips of equal count, each chained up its west half and down its east half
# Both ends of every chain then lie at the south edge, where the scan pins are.
set chains {}
dict for {domain cells} $members {
  set count [dict get $chains_of $domain]
  if {$count == 0} {
    continue
  }
  if {[llength $cells] > $count * $chain_limit} {
    error "scan stitch: $domain has [llength $cells] flops for $count chains of $chain_limit"
  }
  set sorted [lsort -real -index 1 $cells]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * [llength $sorted] / $count}]
    set last [expr {($strip + 1) * [llength $sorted] / $count - 1}]
    set cells_in_strip [lrange $sorted $first $last]
    set half [expr {[llength $cells_in_strip] / 2}]
    set west [serpentine [lrange $cells_in_strip 0 [expr {$half - 1}]] 1]
    set east [serpentine [lrange $cells_in_strip $half end] 0]
    lappend chains [lmap cell [concat $west $east] {lindex $cell 0}]
  }
}

# Insert a domain too small for a chain of its own into a chain of the domain that it is timed against
# pclk flops ride in a clk_est chain, since the constraints bound the paths between pclk and clk_est both ways
# for the APB handshake, while pclk and clk_dsp have no common period. Inside the chain, never at its ends,
# neither scan_in nor scan_out is timed against pclk.
set host_domains {pclk clk_est}
dict for {domain cells} $members {
  if {[dict get $chains_of $domain] > 0} {
    continue
  }
  if {![dict exists $host_domains $domain]} {
    error "scan stitch: $domain has [llength $cells] flops, too few for a chain, and no host domain"
  }
  set middle_x [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]] / [llength $cells]}]
  set middle_y [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 2}]] / [llength $cells]}]

  # Take the shortest host chains, and the flop among them nearest the middle of the guests
  set hosts [lsearch -all -exact [lmap chain $chains {dict get $domain_of [lindex $chain 0]}] [dict get $host_domains $domain]]
  set shortest [tcl::mathfunc::min {*}[lmap index $hosts {llength [lindex $chains $index]}]]
  set host ""
  foreach index $hosts {
    set chain [lindex $chains $index]
    if {[llength $chain] > $shortest + 1 || [llength $chain] + [llength $cells] > $chain_limit} {
      continue
    }
    for {set position 1} {$position < [llength $chain] - 1} {incr position} {
      lassign [centre [lindex $chain $position]] x y
      set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      if {$host eq "" || $distance < $host_distance} {
        lassign [list $index $position $distance] host host_position host_distance
      }
    }
  }
  if {$host eq ""} {
    error "scan stitch: no [dict get $host_domains $domain] chain has room for the [llength $cells] flops of $domain"
  }

  # Enter the guests at the end nearer the host flop ahead of them
  set guests [serpentine $cells 1]
  lassign [centre [lindex $chains $host [expr {$host_position - 1}]]] host_x host_y
  set head [lindex $guests 0]
  set tail [lindex $guests end]
  if {abs([lindex $head 1] - $host_x) + abs([lindex $head 2] - $host_y)
      > abs([lindex $tail 1] - $host_x) + abs([lindex $tail 2] - $host_y)} {
    set guests [lreverse $guests]
  }
  lset chains $host [linsert [lindex $chains $host] $host_position {*}[lmap cell $guests {lindex $cell 0}]]
  puts "Scan stitch: the [llength $cells] $domain flops enter chain $host at position $host_position"
}

# Keep synchronizer first stages off the end of a chain and off the flop ahead of a lockup latch
# Such a stage would drive scan_out or a latch besides its second stage.
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  for {set position 0} {$position < [llength $chain]} {incr position} {
    set flop [lindex $chain $position]
    set next [lindex $chain [expr {$position + 1}]]
    if {![string match *_sync.stage1* [$flop getName]]
        || ($next ne "" && [dict get $domain_of $next] eq [dict get $domain_of $flop])} {
      continue
    }
    set other [expr {$position - 1}]
    while {$other >= 0 && [dict get $domain_of [lindex $chain $other]] eq [dict get $domain_of $flop]
        && [string match *_sync.stage1* [[lindex $chain $other] getName]]} {
      incr other -1
    }
    if {$other < 0 || [dict get $domain_of [lindex $chain $other]] ne [dict get $domain_of $flop]} {
      error "scan stitch: chain $index cannot keep [$flop getName] off a segment end"
    }
    set moved [lindex $chain $other]
    lset chain $other $flop
    lset chain $position $moved
    lset chains $index $chain
  }
}

# Wire each chain from scan_in through its flops and lockup latches to scan_out
# A lockup latch, open while its source clock is low, holds the last flop of one domain for half a scan_clk
# cycle, so the first flop of the next domain takes the old bit whatever the skew between their trees.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set order_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $order_file "chain\tposition\telement\tkind\tdomain"
set lockups 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  [$input_buffer findITerm A] connect [[$block findBTerm "scan_in\[$index\]"] getNet]
  set net [odb::dbNet_create $block scan_in_buffered_$index]
  [$input_buffer findITerm Y] connect $net

  set previous ""
  set position 0
  foreach flop [lindex $chains $index] {
    set domain [dict get $domain_of $flop]
    if {$previous ne "" && [dict get $domain_of $previous] ne $domain} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${index}_$position]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${index}_${position}_q]
      [$latch findITerm Q] connect $net
      puts $order_file "$index\t$position\t[$latch getName]\tlatch\t[dict get $domain_of $previous]"
      incr position
      incr lockups
    }
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    puts $order_file "$index\t$position\t[string map {\\ {}} [$flop getName]]\tflop\t$domain"
    incr position
    set previous $flop
  }

  # Replace the tie cell on scan_out by a buffer from the last flop
  set output_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$output_net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[$output_net getFirstOutput] ne "NULL"} {
    error "scan stitch: scan_out\[$index\] has a driver besides its tie cell"
  }
  set output_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$output_buffer findITerm A] connect $net
  [$output_buffer findITerm Y] connect $output_net
}
close $order_file
global_connect

# Place the new cells among the others
global_placement -incremental -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
estimate_parasitics -placement

# Give the spare groups nearest the pclk registers their pclk flops
spare_pclk_flops

# Report each chain with its hops
puts "Scan stitch: $total flops in [llength $chains] chains, $lockups lockup latches"
puts [format "%-6s %-22s %6s %8s %11s %12s" chain domains flops latches "wire (um)" "longest hop"]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set domains [dict get $domain_of [lindex $chain 0]]
  set wire 0.0
  set longest 0.0
  lassign [centre [lindex $chain 0]] last_x last_y
  foreach flop [lrange $chain 1 end] {
    lassign [centre $flop] x y
    set hop [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set wire [expr {$wire + $hop}]
    set longest [expr {max($longest, $hop)}]
    lassign [list $x $y] last_x last_y
    if {[dict get $domain_of $flop] ne [lindex $domains end]} {
      lappend domains [dict get $domain_of $flop]
    }
  }
  puts [format "%-6d %-22s %6d %8d %11.1f %12.1f" $index [join $domains +] [llength $chain] \
    [expr {[llength $domains] - 1}] $wire $longest]
}
