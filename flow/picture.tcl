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

# Keep only the output stage and the spare cells over the macros, when asked
# The picture then shows the output regions and the spare grid, which the other cells would cover.
set hidden {}
if {[info exists ::env(FEQ_PICTURE_PLAN)]} {
  set block [ord::get_db_block]
  set kept {output 0 spare 0}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      dict incr kept spare
    } elseif {[$inst getGroup] ne "NULL"} {
      dict incr kept output
    } else {
      odb::dbInst_destroy $inst
    }
  }
  puts "Picture: [dict get $kept output] cells of the output regions and [dict get $kept spare] spare cells"
  foreach control {Nets/Signal Nets/Clock} {
    lappend hidden -display_option [list $control false]
  }
}

# Show cells, macros, pins and blockages, without the grid and the reserved tracks
foreach control {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/V5 Layers/V6} {
  lappend hidden -display_option [list $control false]
}
save_image -width 1200 {*}$hidden [file normalize $::env(FEQ_PICTURE)]
