# Database of the spliced layout

foreach lef $::env(FEQ_LEFS) {
  read_lef $lef
}
read_def $::env(FEQ_SPLICED_DEF)
write_db $::env(FEQ_ECO_ODB)
