# ctt_top finishing: fill, supplies, the database, DEF and netlist for sign-off,
# then timing on extracted wires
source [file dirname [info script]]/settings.tcl

load_stage $build/5_eco.odb $sdc_func

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage $build/6_final.odb
file copy -force $build/6_final.odb $build/final.odb
write_def $build/final.def
# The netlist leaves out the cells without logic: fill, decap and taps
write_verilog -remove_cells [concat $filler_cells $tap_master] $build/final.v

# Extraction drops the router's patches, so it comes after the files above.
# The SDC's loads go in ahead of the parasitics.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage_timing $build/reports/6_final
