# A layout in a database of its own: an odb as saved by the flow, or a DEF
# read over the kit's LEFs and the LEFs named in EXTRA_LEF (for test cases)

proc open_block {path} {
  if {![file exists $path]} {
    error "no layout $path"
  }
  set db [odb::dbDatabase_create]
  if {[file extension $path] ne ".def"} {
    odb::read_db $db $path
    return [[$db getChip] getBlock]
  }

  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach flavor {R L SL} {
    lappend lefs $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    lappend lefs $lef_dir/$macro.lef
  }
  if {[info exists ::env(EXTRA_LEF)]} {
    lappend lefs {*}$::env(EXTRA_LEF)
  }
  foreach lef $lefs {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $path]
  if {$chip eq "NULL"} {
    error "DEF $path was not read"
  }
  return [$chip getBlock]
}
