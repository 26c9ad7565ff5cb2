# One macro clock pin taken past its gate

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FEQ_DEF)
set block [ord::get_db_block]

# Tap the snapshot write clock on the net that clocks its gate
set pin [[$block findInst u_snap_a0.u_ram] findITerm wclk]
set ungated [[[$block findInst u_snap_a0.u_write_cg.u_icg] findITerm CLK] getNet]
$pin disconnect
$pin connect $ungated
puts "Re-tapped u_snap_a0.u_ram/wclk on [$ungated getName]"

write_def $::env(FEQ_BAD_DEF)
