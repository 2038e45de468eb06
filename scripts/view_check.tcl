# Port timing of a level's Liberty views against flat timing of its routed
# netlists: sta -no_init -exit scripts/view_check.tcl with LEVEL, SIDE (flat
# or view), MODE, CORNER, CHAN_OUT, TOP_OUT, SEQ_LIBS, FLOW_HOME and OUT in
# the environment, and TOLERANCE in ps (default 10). The flat side writes
# OUT/flat.txt with and without derates. The view side compares one
# CONDITION (derated or nominal) against it, with the model pair VIEW_MAX and
# VIEW_MIN read as the max and the min library.

set level $::env(LEVEL)
set side $::env(SIDE)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set view_condition [expr {$side eq "view" ? $::env(CONDITION) : "both"}]
set session [expr {$side eq "view" ? "view_$view_condition" : "flat"}]
set tolerance [expr {[info exists ::env(TOLERANCE)] ? double($::env(TOLERANCE)) : 10.0}]
file mkdir $out

if {$level ni {ctt_chan ctt_top} || $side ni {flat view} || $mode ni {func shift} || $corner ni {SS TT FF}
    || $view_condition ni {both derated nominal}} {
  error "LEVEL must be ctt_chan or ctt_top, SIDE flat or view, MODE func or shift, CORNER SS, TT or FF, CONDITION derated or nominal"
}

set summary_lines {}
set failures 0

proc figure {label value limit verdict} {
  global summary_lines failures
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend summary_lines [format "%-12s %-52s %12s %14s  %s" view_check $label $value $limit $verdict]
}

proc finish {} {
  global summary_lines out session
  set file [open $out/summary.$session.txt w]
  puts $file [join $summary_lines \n]
  close $file
  puts [join $summary_lines \n]
}

proc stop_check {reason} {
  global level mode corner
  figure "$level $mode $corner" $reason - FAIL
  finish
  puts "FAIL view check: $reason"
  exit 1
}

# Libraries of the one corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set chan_netlist $::env(CHAN_OUT)/layout/final.v
set top_netlist $::env(TOP_OUT)/layout/final.v
set level_netlist [expr {$level eq "ctt_top" ? $top_netlist : $chan_netlist}]
set inputs [list $level_netlist]
if {$side eq "flat"} {
  lappend inputs $chan_netlist $::env(CHAN_OUT)/parasitics/$corner.spef
  if {$level eq "ctt_top"} {
    lappend inputs $::env(TOP_OUT)/parasitics/$corner.spef
  }
  foreach flavor {RVT LVT SLVT} {
    lappend inputs $::env(SEQ_LIBS)/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
} else {
  lappend inputs $::env(VIEW_MAX) $::env(VIEW_MIN) $out/flat.txt
}
foreach path $inputs {
  if {![file exists $path]} {
    stop_check "missing input $path"
  }
}

suppress_msg 1212
set load_log $out/load.$session.log
log_begin $load_log
set read_error [catch {
  if {$side eq "flat"} {
    # The SEQ files are the run-time copies of scripts/icg_liberty.sh, so a
    # clock gate held open by test_mode passes its rising edge
    foreach flavor {RVT LVT SLVT} {
      foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_211120.lib.gz
      }
      read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
      read_liberty $::env(SEQ_LIBS)/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    }
    foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
      read_liberty $lib_dir/$macro.lib
    }
    read_verilog $chan_netlist
    if {$level eq "ctt_top"} {
      read_verilog $top_netlist
    }
    link_design $level
    if {$level eq "ctt_top"} {
      read_spef $::env(TOP_OUT)/parasitics/$corner.spef
      foreach partition [get_cells -filter "ref_name == ctt_chan" *] {
        read_spef -path [get_full_name $partition] $::env(CHAN_OUT)/parasitics/$corner.spef
      }
    } else {
      read_spef $::env(CHAN_OUT)/parasitics/$corner.spef
    }
  } else {
    # The view as one instance under a wrapper with the level's own ports.
    # The timer takes setup and the latest output from the max library, and
    # hold and the earliest output from the min library.
    read_liberty -max $::env(VIEW_MAX)
    read_liberty -min $::env(VIEW_MIN)
    set netlist [open $level_netlist]
    set declarations {}
    while {[gets $netlist line] >= 0} {
      if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend declarations "$direction $range$name;"
        lappend connections ".$name\($name\)"
      } elseif {[llength $declarations] && [regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
        break
      }
    }
    close $netlist
    set wrapper [open $out/wrapper_$view_condition.v w]
    puts $wrapper "module ${level}_view ([join [lmap declaration $declarations {lindex [split $declaration " ;"] end-1}] {, }]);"
    puts $wrapper "  [join $declarations "\n  "]"
    puts $wrapper "  $level u_view ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $out/wrapper_$view_condition.v
    link_design ${level}_view
  }
} message]
log_end
if {$read_error} {
  stop_check "design not read: [lindex [split $message \n] 0]"
}
set log [open $load_log]
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} [read $log]]
close $log
if {[llength $warnings]} {
  puts [join [lrange $warnings 0 19] \n]
  stop_check "[llength $warnings] warnings while reading the design (see $load_log)"
}

# Constraints
# Both sides get the same clock pin, modes, load and port delays: every data
# input and output 0 ps from the clk_root edge and ideal input edges, as the
# views were written without drivers. The flat side has the generated clocks
# of both levels, which the view holds inside.
set period [dict get {func 1176.5 shift 5000} $mode]
create_clock -name clk_root -period $period [get_ports clk_root]

proc gate_outputs {pattern} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" $pattern]
  return [get_pins -of_objects $gates -filter "direction == output"]
}

if {$side eq "flat"} {
  set gated_clocks {
    func {clk_core {-edges {1 2 3}} clk_half {-edges {1 2 5}} clk_qtr {-edges {1 2 9}}}
    shift {clk_core {-divide_by 1} clk_half {-divide_by 1} clk_qtr {-divide_by 1}}
  }
  set partitions [expr {$level eq "ctt_top" ? [lmap cell [get_cells -filter "ref_name == ctt_chan" *] {get_full_name $cell}] : {""}}]
  foreach partition $partitions {
    set prefix [expr {$partition eq "" ? "" : "$partition/"}]
    dict for {name waveform} [dict get $gated_clocks $mode] {
      set gate [string map {clk_ u_} $name]_gate
      set pins [gate_outputs ${prefix}*$gate*]
      if {[llength $pins] != 1} {
        stop_check "[llength $pins] clock gates $gate in $level $partition, not 1"
      }
      create_generated_clock -name $prefix$name -source [get_ports clk_root] {*}$waveform $pins
    }
  }
  if {$level eq "ctt_top"} {
    set pins [gate_outputs *u_half_gate*]
    if {[llength $pins] != 1} {
      stop_check "[llength $pins] clock gates u_half_gate in the top, not 1"
    }
    create_generated_clock -name clk_half -source [get_ports clk_root] {*}[dict get $gated_clocks $mode clk_half] $pins
  }
}

# On-chip variation as in the constraints, or none. The hand-off models hold
# the constraints' derates inside, so the view side derates the design around
# the view as a chip team would and puts 1.0 on the view's own instance. The
# nominal pair, from the same sessions without derates, shows how far the
# models follow the netlist.
proc apply_derates {condition} {
  global side
  if {$condition eq "nominal"} {
    unset_timing_derate
    return
  }
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  if {$side eq "flat"} {
    set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late 1.10 -cell_delay $memories
  } else {
    set_timing_derate -early 1.0 -cell_delay [get_cells u_view]
    set_timing_derate -late 1.0 -cell_delay [get_cells u_view]
  }
}

set_propagated_clock [all_clocks]

# The resets are asynchronous, and the views keep no hold arc for them
set resets [get_ports -quiet {rst_n h*_rst_n host_rst_n}]
set_false_path -hold -from $resets

set constant [dict get {func 0 shift 1} $mode]
set_case_analysis $constant [get_ports test_mode]
set_case_analysis $constant [get_ports scan_en]

set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_name $port}] {^(clk_root|test_mode|scan_en)$}]
set data_outputs [lmap port [all_outputs] {get_name $port}]
set_load 4 [all_outputs]
set_input_delay 0 -clock clk_root [get_ports $data_inputs]
set_output_delay 0 -clock clk_root [get_ports $data_outputs]

# Port figures
# Each is an arc of the view's own kind, in ps from the clk_root edge:
#   setup, hold     input to register: data delay and the register's setup
#                   (hold) against its clock arrival
#   output_max/min  register to output: the latest (earliest) output edge
# With 0 ps port delays and no uncertainty each follows from the port's worst
# slack. Every clock here has its rising edges on clk_root edges, so a setup
# check spans exactly one clk_root period from the input or to the output,
# and a hold check none. The timer gives a port that reaches no check (an
# unread bit, a scan output in func) a slack of exactly 0 or infinity, and
# such a port has no figure.
proc port_slack {port property} {
  set slack [get_property [get_ports $port] $property]
  if {![string is double -strict $slack] || $slack == 0.0 || abs($slack) > 1e9} {
    return ""
  }
  return $slack
}

proc port_figures {} {
  global data_inputs data_outputs period
  set figures [dict create]
  foreach port $data_inputs {
    set slack [port_slack $port slack_max]
    if {$slack ne ""} {
      dict set figures $port setup [expr {$period - $slack}]
    }
    set slack [port_slack $port slack_min]
    if {$slack ne ""} {
      dict set figures $port hold [expr {-$slack}]
    }
  }
  foreach port $data_outputs {
    set slack [port_slack $port slack_max]
    if {$slack ne ""} {
      dict set figures $port output_max [expr {$period - $slack}]
    }
    set slack [port_slack $port slack_min]
    if {$slack ne ""} {
      dict set figures $port output_min $slack
    }
  }
  return $figures
}

set conditions [expr {$side eq "flat" ? {derated nominal} : [list $view_condition]}]
set figures [dict create]
foreach condition $conditions {
  set start_time [clock seconds]
  apply_derates $condition
  dict set figures $condition [port_figures]
  puts "$condition: figures of [dict size [dict get $figures $condition]] ports in [expr {[clock seconds] - $start_time}] s"
}

set file [open $out/$session.txt w]
dict for {condition ports} $figures {
  dict for {port checks} $ports {
    dict for {check value} $checks {
      puts $file [format "%s %s %s %.2f" $condition $port $check $value]
    }
  }
}
close $file
if {$side eq "flat"} {
  if {![dict size [dict get $figures nominal]]} {
    stop_check "no port of the flat netlist has a figure"
  }
  figure "$level $mode $corner flat" [dict size [dict get $figures nominal]] "ports" info
  finish
  exit 0
}

# Comparison with the flat figures
set flat [dict create]
set file [open $out/flat.txt]
while {[gets $file line] >= 0} {
  lassign $line condition port check value
  dict set flat $condition $port $check $value
}
close $file

set report [open $out/compare_$view_condition.txt w]
puts $report [format "%-9s %-28s %-11s %10s %10s %10s" condition port check flat view difference]
set classes {setup "input to register setup" hold "input to register hold" output_max "register to output, latest" output_min "register to output, earliest"}
foreach condition $conditions {
  if {![dict exists $flat $condition]} {
    stop_check "no $condition figures in $out/flat.txt"
  }
  set flat_ports [dict get $flat $condition]
  set view_ports [dict get $figures $condition]
  foreach {check label} $classes {
    set compared 0
    set worst 0.0
    set worst_port -
    set over 0
    set missing {}
    foreach port [lsort -dictionary [lsort -unique [concat [dict keys $flat_ports] [dict keys $view_ports]]]] {
      set in_flat [dict exists $flat_ports $port $check]
      set in_view [dict exists $view_ports $port $check]
      if {!$in_flat && !$in_view} continue
      set flat_value [expr {$in_flat ? [format %.1f [dict get $flat_ports $port $check]] : "-"}]
      set view_value [expr {$in_view ? [format %.1f [dict get $view_ports $port $check]] : "-"}]
      if {$in_flat != $in_view} {
        lappend missing "$port ([expr {$in_flat ? "flat only" : "view only"}])"
        puts $report [format "%-9s %-28s %-11s %10s %10s %10s" $condition $port $check $flat_value $view_value missing]
        continue
      }
      incr compared
      set difference [expr {[dict get $view_ports $port $check] - [dict get $flat_ports $port $check]}]
      puts $report [format "%-9s %-28s %-11s %10s %10s %10.1f" $condition $port $check $flat_value $view_value $difference]
      if {abs($difference) > $tolerance} {
        incr over
      }
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_port $port
      }
    }
    set verdict [expr {$over || [llength $missing] || !$compared ? "FAIL" : "pass"}]
    figure "$level $mode $corner $condition $label" [format "%.1f" $worst] [format "|view-flat| <= %.0f" $tolerance] $verdict
    lappend summary_lines [format "%-12s %-52s %12s %14s" "" "  ports compared, over; worst at" "$compared, $over" $worst_port]
    if {[llength $missing]} {
      lappend summary_lines [format "%-12s   %d ports on one side only: %s" "" [llength $missing] [join [lrange $missing 0 5] {, }]]
    }
  }
}
close $report

finish
if {$failures} {
  puts "FAIL view check $level $mode $corner $view_condition: $failures classes differ by more than $tolerance ps"
  exit 1
}
puts "pass view check $level $mode $corner $view_condition"
