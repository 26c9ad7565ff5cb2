# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
  $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeram7_256x32.lef $platform/lef/fakeram_256x64.lef] {
  if {![string match *SRAM* $lef]} {
    read_lef $lef
  }
}
read_def $::env(FEQ_DEF)

# Show cells, macros, pins and blockages, without the grid and the reserved tracks
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/V5 Layers/V6} {
  lappend hidden -display_option [list $control false]
}
save_image -width 1200 {*}$hidden [file normalize $::env(FEQ_PICTURE)]
