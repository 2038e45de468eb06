# ctt_chan hold repair at the fast corner alone
# With both corners loaded, the timer gives each gated clock the slow corner's
# latency up to its gate at the fast corner too, so every reset path from the
# clk_root registers shows a false hold miss of about 140 ps. Hold is repaired
# in a session of the fast corner only, as sign-off times it.
set lib_corners fast
source [file dirname [info script]]/settings.tcl

load_stage $build/4_cts.odb $sdc_func
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_func

# Shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_passes $repair_passes
detailed_placement
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_stage_timing $build/reports/4_hold

global_connect
save_stage $build/4_hold.odb
