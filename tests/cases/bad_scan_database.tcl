# Placed database with a broken scan path

read_db $::env(FEQ_ODB)
set block [ord::get_db_block]

# Pick the first chained scan flop by name whose data input comes from logic
# The spare flops are on no chain, and their tied inputs may not be rewired.
set victim ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver ne "NULL" && ![regexp {^(BUF|HB|INV|SDFH|DLL)} [[[$driver getInst] getMaster] getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "bad scan database: no scan flop fed by logic"
}
set data_net [[$victim findITerm D] getNet]

# Feed the flop's scan input, or its scan enable, from its data input
set pin [dict get {logic SI enable SE} $::env(FEQ_FAULT)]
[$victim findITerm $pin] disconnect
[$victim findITerm $pin] connect $data_net
puts "Bad scan database: $pin of [$victim getName] now on [$data_net getName]"
write_db $::env(FEQ_BAD_ODB)
