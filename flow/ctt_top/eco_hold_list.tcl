# ctt_top parasitics of a routed stage, and its hold misses at the fast corner
# alone. The list feeds the ECO session, which runs at the slow corner, since
# with both corners loaded a clock's latency mixes them (see the partition's
# hold.tcl).
set lib_corners fast
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/extraction.tcl

set stage $::env(ECO_STAGE)
set list_file $::env(ECO_LIST)
set eco_hold_margin $::env(ECO_HOLD_MARGIN)

load_stage $build/$stage.odb $sdc_func
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# The parasitics serve the ECO session too. The constraints are read after
# them, since the port budgets count from clock arrivals that they change.
# With scan enable and test mode free, shift paths are timed as well.
extract_routed $build/$stage.spef
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Each endpoint with less than the margin of hold slack, with its shortfall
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

set worst [open $list_file.wns w]
puts $worst [format "%.1f" [sta::worst_slack -min]]
close $worst
