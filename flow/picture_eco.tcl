# Layout picture of the cells an ECO added

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
  $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeram7_256x32.lef $platform/lef/fakeram_256x64.lef] {
  if {![string match *SRAM* $lef]} {
    read_lef $lef
  }
}
read_def $::env(FEQ_DEF)

# Keep the macros and the cells whose names match the ECO's patterns
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set keep [expr {[[$inst getMaster] getType] eq "BLOCK"}]
  foreach pattern $::env(FEQ_HIGHLIGHT) {
    if {[string match $pattern $name]} {
      set keep 1
      incr kept
      break
    }
  }
  if {!$keep} {
    odb::dbInst_destroy $inst
  }
}
puts "Picture: $kept cells of the ECO over the macros"

# Show the cells, macros and pins, without wires
set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend hidden -display_option [list $control false]
}
save_image -width 1200 {*}$hidden [file normalize $::env(FEQ_PICTURE)]
