# Parasitics of one corner

set_thread_count $::env(FEQ_THREADS)
read_db $::env(FEQ_ODB)

# Extract the routed wires with the kit's rules
extract_parasitics -ext_model_file $::env(FEQ_RCX_RULES)
write_spef $::env(FEQ_SPEF)
puts "Parasitics $::env(FEQ_CORNER): $::env(FEQ_SPEF)"
