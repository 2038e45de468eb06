# ctt_chan routing on M2 to M5 (M1 for pin access)
source [file dirname [info script]]/settings.tcl

load_stage $build/4_cts.odb $sdc_func
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $build/reports/5_grt

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M5 \
  -output_drc $build/reports/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 0

save_stage $build/5_route.odb
