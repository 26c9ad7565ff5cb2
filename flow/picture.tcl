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

# Keep only the spare cells and the nets of a metal change, when asked
# The picture then shows where the edit sits and which wires it added.
if {[info exists ::env(FEQ_PICTURE_CHANGES)]} {
  set block [ord::get_db_block]
  set used {}
  set changes [open $::env(FEQ_PICTURE_CHANGES)]
  gets $changes
  while {[gets $changes line] >= 0} {
    dict set used [lindex [split $line \t] 0] 1
  }
  close $changes
  set nets {}
  set net_file [open $::env(FEQ_PICTURE_NETS)]
  while {[gets $net_file name] >= 0} {
    dict set nets $name 1
  }
  close $net_file
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" && ![dict exists $used [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $nets [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  puts "Picture: [dict size $used] spare cells and [dict size $nets] nets of the metal change"
}

# Show cells, macros, pins and blockages, without the grid and the reserved tracks
# A metal change keeps its wires on every layer, so only the supplies are hidden then.
set hidden_controls {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/V5 Layers/V6}
if {[info exists ::env(FEQ_PICTURE_CHANGES)]} {
  set hidden_controls {Nets/Power Nets/Ground}
}
foreach control $hidden_controls {
  lappend hidden -display_option [list $control false]
}
set width 1200
if {[info exists ::env(FEQ_PICTURE_WIDTH)]} {
  set width $::env(FEQ_PICTURE_WIDTH)
}
save_image -width $width {*}$hidden [file normalize $::env(FEQ_PICTURE)]
