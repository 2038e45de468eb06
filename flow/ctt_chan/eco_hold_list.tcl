# ctt_chan parasitics of the routed partition, and its hold misses at the fast corner alone
# The list feeds the ECO session, which runs at the slow corner (see hold.tcl
# for why the two corners are not loaded together).
set lib_corners fast
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/extraction.tcl

# The routed stage to list, 5_route unless ECO_STAGE names another
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_route"}]
set list_file [expr {[info exists ::env(ECO_LIST)] ? $::env(ECO_LIST) : "$build/5_eco_hold.txt"}]

load_stage $build/$stage.odb $sdc_func
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# The parasitics serve the ECO session too. The constraints are read after
# them, since the port budgets count from clock arrivals that they change.
extract_routed $build/$stage.spef
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Each endpoint with less than the margin of hold slack, with its shortfall
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5.0}]
set list [open $list_file.tmp w]
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
  set slack [sta::time_sta_ui [$path_end slack]]
  puts $list [format "%s %.1f" [get_full_name [$path_end pin]] [expr {$eco_hold_margin - $slack}]]
  incr count
}
close $list
file rename -force $list_file.tmp $list_file
puts "hold: $count endpoints under $eco_hold_margin ps"

# Worst hold slack in both modes, for the ECO's check against its input
set worst [open $list_file.wns w]
puts $worst [format "%.1f" [sta::worst_slack -min]]
close $worst
