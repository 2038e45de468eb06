# Setup and hold across the hierarchy, per clock group, for one mode at one
# corner: sta -no_init -exit scripts/flat_timing.tcl with LEVEL, MODE,
# CORNER, CHAN_OUT, TOP_OUT, OUT and FLOW_HOME in the environment
# (REQUIRED_SLACK in ps, default 0)

set session_key flat_timing
source [file dirname [info script]]/timing_session.tcl

# View multicycles
# The top's constraints give the paths out of the partitions' clk_half ports
# two clk_root cycles, for the partitions' views, whose arcs start at their
# clk_root pin. Flat, these paths start at the partition's own clk_half
# registers, where -start 2 would count two clk_half periods, so they are
# reset to one. The -to lines name partition pins, which are no endpoints
# here, and drop out as the constraints are read. KEEP_VIEW_MULTICYCLES=1
# leaves them in, for the self-test.
if {[info exists chan_half_outputs] && !([info exists ::env(KEEP_VIEW_MULTICYCLES)] && $::env(KEEP_VIEW_MULTICYCLES))} {
  set_multicycle_path -setup -start -reset_path 1 -through $chan_half_outputs -to [get_clocks clk_half]
  set_multicycle_path -hold -start -reset_path 0 -through $chan_half_outputs -to [get_clocks clk_half]
}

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

# Partitions and top on clk_half
# A path between a partition's clk_half registers and the top's clk_half (its
# registers and clk_half ports) gets one clk_half period: setup captures one
# period after the launch edge, and hold at the launch edge. A multicycle
# meant for the partitions' views would move the setup edge a period out.
# Each direction's widest setup edge and earliest hold edge are judged, and
# its worst paths go to clk_half_to_top_setup.rpt and the like.
proc edge_distance {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  set times [regexp -all -inline -line {^\s+-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
  if {[llength $times] != 4} {
    stop_session flat_timing "no launch and capture edge in the report of the path to [get_full_name [$path_end pin]]"
  }
  return [expr {[lindex $times 3] - [lindex $times 1]}]
}

set half_period [ps [[sta::find_clock clk_half] period]]
set partition_halves [lmap partition $partitions {string cat $partition /clk_half}]
foreach {direction sources targets} [list "to top" $partition_halves clk_half "to partitions" clk_half $partition_halves] {
  foreach check {setup hold} side {max min} {
    sta::redirect_file_begin $out/clk_half_[string map {" " _} $direction]_$check.rpt
    report_checks -path_delay $side -from [get_clocks $sources] -to [get_clocks $targets] \
      -group_path_count 20 -endpoint_path_count 1 -fields {input_pins slew cap fanout} -digits 1
    sta::redirect_file_end
    set ends [find_timing_paths -path_delay $side -from [get_clocks $sources] -to [get_clocks $targets] \
      -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
      figure flat_timing "$level $mode $corner clk_half $direction $check" "no path" - FAIL
      continue
    }
    set edge ""
    set worst ""
    foreach end $ends {
      set distance [edge_distance $end]
      if {$edge eq "" || ($side eq "max" && $distance > $edge) || ($side eq "min" && $distance < $edge)} {
        set edge $distance
        set edge_end $end
      }
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$side eq "max"} {
      set verdict [expr {$edge <= $half_period + 0.05 ? "pass" : "FAIL"}]
      set limit [format "<= %.1f" $half_period]
    } else {
      set verdict [expr {$edge >= -0.05 ? "pass" : "FAIL"}]
      set limit ">= 0.0"
    }
    figure flat_timing "$level $mode $corner clk_half $direction $check edge" [format "%.1f" $edge] $limit $verdict
    lappend summary_lines [format "%-18s %s" "" "  [llength $ends] endpoints, edge at [get_full_name [$edge_end pin]]"]
    lappend summary_lines [format "%-18s %-44s %12s" "" "  worst slack at [get_full_name [$worst pin]]" [format "%.1f" [ps [$worst slack]]]]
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
