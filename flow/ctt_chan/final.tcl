# ctt_chan finishing: fill, supplies, the database and DEF for sign-off
source [file dirname [info script]]/settings.tcl

load_stage $build/5_route.odb $sdc_func

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage $build/6_final.odb
file copy -force $build/6_final.odb $build/final.odb
write_def $build/final.def
