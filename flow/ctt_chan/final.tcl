# ctt_chan finishing: fill, supplies, the database, DEF and netlist, and timing on extracted parasitics
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/extraction.tcl

load_stage $build/5_eco2.odb $sdc_func

# The filler of each flavor goes next to cells of its own implant
filler_placement [concat $filler_cells [string map {_75t_R _75t_L} $filler_cells]]
global_connect
check_placement -verbose

save_stage $build/6_final.odb
file copy -force $build/6_final.odb $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Parasitics for the stage report and the views
extract_routed $build/6_final.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_func
report_stage_timing $build/reports/6_final
