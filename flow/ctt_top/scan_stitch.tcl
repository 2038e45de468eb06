# ctt_top scan chains 0 and 1, stitched by location after global placement
source [file dirname [info script]]/settings.tcl
source $project_root/flow/scripts/scan.tcl

load_stage $build/3_gpl.odb $sdc_func

# Domains in chain order: clk_root, then the top's clk_half gate
stitch_chains {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} test_mode \
  {clk_root *half*} [dbu 10.8]

save_stage $build/3_scan.odb
