# Netlist and estimated parasitics of a level's database, laid out as a
# sign-off run's output folder (OUT/layout/final.v, OUT/parasitics/CORNER.spef),
# so that the flat timing and clock scripts can run before sign-off has run.
# Run by openroad -no_init -exit with LAYOUT_DB, OUT and FLOW_HOME.

set db_path $::env(LAYOUT_DB)
set out $::env(OUT)
if {![file exists $db_path]} {
  error "no database $db_path"
}
file mkdir $out/layout $out/parasitics

read_db $db_path

# Netlist without the cells that only fill rows
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/layout/final.v

# One extraction serves both corners, since the kit has one set of RC values.
# The estimate needs a timing corner, so the slow libraries are read first.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO OA SIMPLE} {
  foreach vt {R L} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz
  }
}
foreach vt {R L} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach lib [glob -nocomplain $lib_dir/fakeram*.lib $lib_dir/fakeregfile*.lib] {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# A routed database is extracted, any other estimated from its placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $out/parasitics/SS.spef
} else {
  estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
}
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
