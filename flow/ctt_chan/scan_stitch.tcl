# ctt_chan scan chains, stitched by location after global placement
source [file dirname [info script]]/settings.tcl
source $project_root/flow/scripts/scan.tcl

load_stage $build/3_gpl.odb $sdc_func

# Domains in chain order: clk_root, then the gates of clk_core, clk_half, clk_qtr
stitch_chains {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} test_mode \
  {clk_root *u_core_gate* *u_half_gate* *u_qtr_gate*} [dbu 10.8]

global_connect
save_stage $build/3_scan.odb
