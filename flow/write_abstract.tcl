# Block abstract

read_db $::env(FEQ_ODB)

# Write the abstract with every used layer blocked over the die
set written $::env(FEQ_ABSTRACT).written
write_abstract_lef -bloat_occupied_layers $written

# Replace the writer's banner by a title
set in [open $written r]
set text [read $in]
close $in
set out [open $::env(FEQ_ABSTRACT) w]
puts $out "# feq abstract, unprocessed"
foreach line [split [string trimright $text \n] \n] {
  if {[string match "# generated-by*" $line]} {
    continue
  }
  puts $out $line
}
close $out
file delete $written
puts "Abstract: $::env(FEQ_ABSTRACT)"
