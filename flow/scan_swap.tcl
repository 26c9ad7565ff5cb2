# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for its scan twin of the same size and Vt
# The odb master swap needs equal pins, so the twin is made beside the flop, wired alike and given its name.
set swapped 0
foreach flop [$block getInsts] {
  set master [[$flop getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    continue
  }
  set twin_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  if {$twin_master eq "NULL"} {
    error "no scan twin for $master"
  }
  set name [$flop getName]
  $flop rename ${name}.plain
  set twin [odb::dbInst_create $block $twin_master $name]

  # Carry the clock, data and output over
  foreach pin {CLK D QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL" && $pin eq "QN"} {
      set net [odb::dbNet_create $block ${name}.qn]
    }
    [$flop findITerm $pin] disconnect
    [$twin findITerm $pin] connect $net
  }

  # Hold each flop on itself until the chains are stitched
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect [[$twin findITerm QN] getNet]
  odb::dbInst_destroy $flop
  incr swapped
}
puts "Scan swap: $swapped flops now scan flops"
