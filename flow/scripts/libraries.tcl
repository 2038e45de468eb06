# Kit views for the OpenROAD stages: LEF, Liberty at the slow and fast corners, RC
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set project_root [file normalize [file dirname [info script]]/../..]

source $platform_dir/liberty_suppressions.tcl
# The fast RVT library describes the XOR, XNOR and half-adder arcs apart from
# the slow one; the timer keeps the slow arcs and warns once per arc and corner
suppress_message STA 1111

# Physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}

# Timing views, at the slow and fast corners unless a stage names its own.
# The memories ship one typical view, used at both corners.
if {![info exists lib_corners]} {
  set lib_corners {slow fast}
}
define_corners {*}$lib_corners
foreach {corner code date} {slow SS 211120 fast FF 211120} {
  if {$corner ni $lib_corners} continue
  foreach vt {R L} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Cells kept out of repair, set once a design is linked: the kit's low-drive
# and fractional sizes (pin access), flops without a scan twin, falling-edge
# scan flops, and the latches and clock gates that only our scripts place.
# Scan flops stay free, so repair can size and swap the threshold of a slow
# launching flop.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
