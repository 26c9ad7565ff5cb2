# Timing view of one mode and corner

set_thread_count $::env(FEQ_THREADS)
read_db $::env(FEQ_ODB)
foreach library $::env(FEQ_LIBS) {
  read_liberty $library
}

# Read the hand-off constraints, then the parasitics after their loads
read_sdc $::env(FEQ_SDC)
read_spef $::env(FEQ_SPEF)

# Write the view
write_timing_model -library_name $::env(FEQ_VIEW) -cell_name feq $::env(FEQ_LIBERTY)
puts "Timing view $::env(FEQ_VIEW): $::env(FEQ_LIBERTY)"
