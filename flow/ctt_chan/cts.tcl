# ctt_chan clock trees, then setup and hold repair on propagated clocks
source [file dirname [info script]]/settings.tcl

load_stage $build/3_place.odb $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# The platform estimates clock wires at 51 ohm/um; the trees run on M5 (19)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Trees from clk_root and from each clock gate's output
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -balance_levels
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets follow the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# Bounded, since the stock tree still leaves hundreds of ps of skew
repair_timing -setup -skip_last_gasp -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin -max_passes $repair_passes
detailed_placement
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage_timing $build/reports/4_cts

global_connect
save_stage $build/4_cts.odb
