# Synthesis of feq

lassign $argv out_dir threads taps
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

# Read the slow corner
# Flops and the clock head are LVT, logic RVT with SLVT where it pays, and the macros come last.
set libs {}
foreach vt {L R SL} tag {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_*.lib.gz]
  }
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_*.lib]
}
foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64} {
  lappend libs $lib_dir/$macro.lib
}
read_liberty $libs

# Read the layers and cells for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}

# Keep cells out of synthesis
# The HB delay cells are kept for hold repair, DFFHQx4 has no scan twin, and LVT logic is left to the clock tree.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DHL* DFFHQx4_ASAP7* *_ASAP7_75t_L *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL}
unset_dont_use {DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L}

# Read the RTL in design.json's order
set design_file [open design.json]
set design [read $design_file]
close $design_file
regexp {"files":\s*\[([^\]]*)\]} $design -> file_list
set sources [regsub -all {[",]} $file_list " "]
read_rtl -top feq -parameter TAPS=$taps {*}$sources

# Keep every register of the RTL
# Registers that are constant or equal from reset on stay, so the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Constrain as the layout will
read_sdc -read_dir /opt/signoff constraints/feq_flow.sdc

# Synthesize
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/feq.v
