# ctt_chan parasitics of the routed partition, and its hold misses at the fast corner alone
# The list feeds the ECO session, which runs at the slow corner (see hold.tcl
# for why the two corners are not loaded together).
set lib_corners fast
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/extraction.tcl

load_stage $build/5_route.odb $sdc_func
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The parasitics serve the ECO session too
extract_routed $build/5_route.spef

# Each endpoint with less than the margin of hold slack, with its shortfall
set eco_hold_margin 5.0
set list [open $build/5_eco_hold.txt.tmp w]
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
  set slack [sta::time_sta_ui [$path_end slack]]
  puts $list [format "%s %.1f" [get_full_name [$path_end pin]] [expr {$eco_hold_margin - $slack}]]
  incr count
}
close $list
file rename -force $build/5_eco_hold.txt.tmp $build/5_eco_hold.txt
puts "hold: $count endpoints under $eco_hold_margin ps"
