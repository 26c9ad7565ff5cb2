# Parasitics of one corner

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FEQ_DEF)

# Give the cuts the kit's resistances, which the technology LEF leaves out
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract the routed wires with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FEQ_RCX_RULES)
write_spef $::env(FEQ_SPEF)
puts "Parasitics $::env(FEQ_CORNER): $::env(FEQ_SPEF)"
