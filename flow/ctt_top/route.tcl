# ctt_top routing on M2 to M7 (M1 for pin access)
source [file dirname [info script]]/settings.tcl

load_stage $build/4_cts.odb $sdc_func
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Global routing stops on overflow
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $build/reports/5_grt_first

# Repair on global-route parasitics, scan enable and test mode free as
# before: slew and capacitance on the long nets first, then timing. Only the
# nets that repair and legalization touch are routed again.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
repair_timing -setup -skip_last_gasp -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin -max_passes $repair_passes
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_congestion.rpt
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -global_routing
report_stage_timing $build/reports/5_grt

# The kit's LEF has no antenna rules and the kit no diode, so the check is
# kept only to show that nothing is there to repair
check_antennas -report_file $build/reports/5_antenna.rpt

# The router stops at its twenty-fourth iteration at the latest. With the
# top's straps over the partitions' pin edge it held about fifty markers
# there from the eleventh on; without them it ends clean by the fourth.
detailed_route \
  -output_drc $build/reports/5_route_drc.rpt \
  -droute_end_iter 24 \
  -verbose 1

save_stage $build/5_route.odb
