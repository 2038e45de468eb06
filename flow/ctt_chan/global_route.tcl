# ctt_chan global routing, repair on its parasitics, and antenna repair
source [file dirname [info script]]/settings.tcl

load_stage $build/4_hold.odb $sdc_func
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_wire_rc -clock -layer M5

# Global route
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $build/reports/5_grt

# Setup repair on global-route parasitics
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -max_passes $repair_passes -setup_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_congestion_repair.rpt
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -global_routing
report_stage_timing $build/reports/5_grt_repair

# Antennas by layer jumpers (the kit has no diode cell)
repair_antennas -ratio_margin 30 -iterations 5

save_stage $build/5_grt.odb
