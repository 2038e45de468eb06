# Setup and hold across the hierarchy, per clock group, for one mode at one
# corner: sta -no_init -exit scripts/flat_timing.tcl with LEVEL, MODE,
# CORNER, CHAN_OUT, TOP_OUT, OUT and FLOW_HOME in the environment
# (REQUIRED_SLACK in ps, default 0)

set session_key flat_timing
source [file dirname [info script]]/timing_session.tcl
set required [expr {[info exists ::env(REQUIRED_SLACK)] ? double($::env(REQUIRED_SLACK)) : 0.0}]

# Worst paths
sta::redirect_file_begin $out/setup.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
sta::redirect_file_end
sta::redirect_file_begin $out/hold.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
sta::redirect_file_end

# WNS and TNS per group
# Groups are the capture clocks, the gating checks of the clock gates, the
# asynchronous checks and the bounded paths of the resets, as the timer
# forms them. The worst path of each group gives WNS, and every endpoint
# below the required slack counts into TNS.
proc group_of {end} {
  if {[$end is_path_delay]} {
    return "path delay"
  }
  if {[$end is_gated_clock]} {
    return "gated clock"
  }
  if {[$end check_role] in {recovery removal}} {
    return asynchronous
  }
  return [get_name [$end target_clk]]
}

set timed 0
foreach check {setup hold} side {max min} {
  set worst [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    dict set worst [group_of $end] [ps [$end slack]]
  }
  set missed [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $required] {
    dict lappend missed [group_of $end] [expr {[ps [$end slack]] - $required}]
  }
  foreach group [lsort [dict keys $worst]] {
    set slack [dict get $worst $group]
    incr timed
    set total 0.0
    set failing 0
    if {[dict exists $missed $group]} {
      set total [tcl::mathop::+ {*}[dict get $missed $group]]
      set failing [llength [dict get $missed $group]]
    }
    set verdict [expr {$slack >= $required ? "pass" : "FAIL"}]
    figure flat_timing "$level $mode $corner $check $group" [format "%.1f" $slack] [format ">= %.1f" $required] $verdict
    lappend summary_lines [format "%-18s %-44s %12s %12s" "" "  TNS, failing endpoints" [format "%.1f" $total] $failing]
  }
}

# A session that timed nothing has not shown anything
if {$timed == 0} {
  stop_session flat_timing "no timed path group in $level $mode $corner"
}

write_summary
puts [join $summary_lines \n]
if {$failures} {
  puts "FAIL flat timing $level $mode $corner: $failures figures missed"
  exit 1
}
puts "pass flat timing $level $mode $corner"
