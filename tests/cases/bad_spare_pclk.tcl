# Spare flops taken off pclk

read_db $::env(FEQ_ODB)
set block [ord::get_db_block]

# Clock each group's second flop from the net of its first
set moved {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_flop1$} [$inst getName] -> group]} {
    continue
  }
  set first [[$block findInst spare_${group}_flop0] findITerm CLK]
  set clock [$inst findITerm CLK]
  if {[$clock getNet] ne [$first getNet]} {
    set net [$first getNet]
    $clock disconnect
    $clock connect $net
    lappend moved [$inst getName]
  }
}
if {[llength $moved] == 0} {
  error "bad spare pclk: every group clocks both flops from one net already"
}
puts "Reclocked [join $moved {, }] from the net of their group's first flop"
write_db $::env(FEQ_BAD_ODB)
write_def $::env(FEQ_BAD_DEF)
