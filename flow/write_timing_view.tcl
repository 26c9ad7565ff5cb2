# Timing view and parasitics of one corner

set_thread_count $::env(FEQ_THREADS)
read_db $::env(FEQ_ODB)
foreach library $::env(FEQ_LIBS) {
  read_liberty $library
}

# Extract the routed wires with the kit's rules
extract_parasitics -ext_model_file $::env(FEQ_RCX_RULES)
write_spef $::env(FEQ_SPEF)

# Read the constraints on the built trees
set ::clock_tree_built 1
read_sdc $::env(FEQ_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics again after the loads of the constraints
read_spef $::env(FEQ_SPEF)

# Write the view
write_timing_model -library_name feq_$::env(FEQ_CORNER) -cell_name feq $::env(FEQ_LIBERTY)
puts "Timing view $::env(FEQ_CORNER): $::env(FEQ_LIBERTY)"
