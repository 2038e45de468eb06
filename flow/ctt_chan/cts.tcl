# ctt_chan clock trees, latency balancing, then setup repair on propagated clocks
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/clock_balance.tcl

# LVT tree buffers and gates: the block pin to the registers has 595 ps, of
# which the top's trunk takes about 150
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_domains {clk_root clk_core clk_half clk_qtr}
set balance_cell BUFx4_ASAP7_75t_R
set balance_tolerance 8

load_stage $build/3_place.odb $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# The platform estimates clock wires at 51 ohm/um; the trees run on M5 (19)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Root gates in LVT at a size that drives a subtree root
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  replace_cell $gate $clock_gate_cell
}

# One tree from clk_root and one below each gate
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_domain_arrivals "after the tree builder"

# The gated subtrees differ in depth, and the clk_root registers hang near the
# root. Every domain is brought to the latest one's mean arrival, so that the
# crossings between the four clocks see no more skew than a domain has inside.
balance_domains $clock_domains $balance_cell $balance_tolerance
detailed_placement
estimate_parasitics -placement
report_domain_arrivals "after balancing"

# Port budgets follow the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

repair_timing -setup -skip_last_gasp -max_passes $repair_passes -setup_margin 10
detailed_placement
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_domain_arrivals "after repair"
report_stage_timing $build/reports/4_cts

global_connect
save_stage $build/4_cts.odb
