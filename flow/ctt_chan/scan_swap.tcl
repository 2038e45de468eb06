# ctt_chan scan swap: every flop becomes a scan flop before the grid and placement
source [file dirname [info script]]/settings.tcl
source $project_root/flow/scripts/scan.tcl

load_stage $build/2_floorplan.odb $sdc_func

swap_scan_flops scan_en test_mode

save_stage $build/2_scan.odb
