# ctt_chan placement repair and detailed placement
source [file dirname [info script]]/settings.tcl

load_stage $build/3_scan.odb $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Scan enable and test mode are left free while repairing, so shift paths are
# repaired along with the functional ones
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# The partial keep-outs by the memory pins only guide global placement.
# Legalization would take them as full blockages.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Port buffers, slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 5 [get_lib_pins TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 5 [get_lib_pins TIEHIx1_ASAP7_75t_R/H]

# Setup, on legal positions
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_stage_timing $build/reports/3_place

global_connect
save_stage $build/3_place.odb
