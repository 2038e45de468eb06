# Timing session of one mode at one corner, flat across the hierarchy or of
# the partition alone, from the sign-off outputs of each level
# Sourced by flat_timing.tcl and clock_report.tcl under sta

set project_root [file normalize [file dirname [info script]]/..]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "flat"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set chan_out [expr {[info exists ::env(CHAN_OUT)] ? $::env(CHAN_OUT) : "build/signoff/ctt_chan"}]
set top_out [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "build/signoff/ctt_top"}]
set clocks_propagated [expr {![info exists ::env(CLOCKS)] || $::env(CLOCKS) ne "ideal"}]
set out $::env(OUT)
file mkdir $out

if {$level ni {flat chan} || $corner ni {SS FF} || $mode ni {func shift}} {
  error "LEVEL must be flat or chan, CORNER SS or FF, MODE func or shift"
}

# Results
# Each figure is one line of the summary. A session that stops early leaves
# its reason as a failed line, so no miss can read as a pass.
set summary_path $out/summary.txt
set summary_lines {}
set failures 0

proc figure {key label value limit verdict} {
  global summary_lines failures
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend summary_lines [format "%-18s %-44s %12s %12s  %s" $key $label $value $limit $verdict]
}

proc write_summary {} {
  global summary_path summary_lines
  set file [open $summary_path w]
  foreach line $summary_lines {
    puts $file $line
  }
  close $file
}

proc stop_session {key reason} {
  global failures
  figure $key $reason - - FAIL
  write_summary
  puts "FAIL $key: $reason"
  exit 1
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Inputs
set chan_netlist $chan_out/layout/final.v
set chan_spef $chan_out/parasitics/$corner.spef
set inputs [list $chan_netlist $chan_spef]
if {$level eq "flat"} {
  set top_netlist $top_out/layout/final.v
  set top_spef $top_out/parasitics/$corner.spef
  lappend inputs $top_netlist $top_spef
  set sdc $project_root/constraints/ctt_top.$mode.sdc
} else {
  set sdc $project_root/constraints/ctt_chan.$mode.sdc
}
foreach path $inputs {
  if {![file exists $path]} {
    stop_session $session_key "missing input $path"
  }
}

# The kit's ICG arcs from CLK to GCLK carry the condition ENA + !ENA * SE.
# With SE held at 1 (test_mode in shift) the timer passes no rising edge
# through them and the gated registers lose their source latency, so the
# sequential views are read from a run-time copy without that condition.
proc icg_unconditioned {path} {
  global out corner project_root
  set copies $out/liberty
  if {![file exists $copies/[file tail $path]]} {
    if {[catch {exec bash $project_root/scripts/icg_liberty.sh $copies $corner 2>@1} message]} {
      stop_session $::session_key "ICG views not copied: $message"
    }
  }
  return $copies/[file tail $path]
}

# Libraries of the one corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  read_liberty [icg_unconditioned $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib]
}
# The memories have one typical view, which the constraints derate
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Netlists and parasitics
# Every warning while they are read is a failure: a port of the partition
# that the top connects with another width, or a SPEF node that names no pin,
# would time a different circuit.
set load_log $out/load.log
log_begin $load_log
set read_error [catch {
  read_verilog $chan_netlist
  if {$level eq "flat"} {
    read_verilog $top_netlist
    link_design ctt_top
    read_spef $top_spef
    set partitions [lsort [lmap cell [get_cells -filter "ref_name == ctt_chan" *] {get_full_name $cell}]]
    foreach partition $partitions {
      read_spef -path $partition $chan_spef
    }
  } else {
    link_design ctt_chan
    set partitions {}
    read_spef $chan_spef
  }
  report_parasitic_annotation -report_unannotated
} message]
log_end
if {$read_error} {
  stop_session $session_key "netlists and SPEF not read: [lindex [split $message \n] 0]"
}

set log [open $load_log]
set load_text [read $log]
close $log
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $load_text]
if {[llength $warnings]} {
  puts [join [lrange $warnings 0 19] \n]
  stop_session $session_key "[llength $warnings] warnings while reading netlists and SPEF (see $load_log)"
}
if {![regexp {Found (\d+) unannotated drivers} $load_text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $load_text -> partial]} {
  stop_session $session_key "no parasitic annotation report in $load_log"
}
# A port or pin that drives nothing, such as an unused header bit or the
# output of a dummy clock load, has no parasitics and is left out
set unloaded 0
if {$unannotated > 0} {
  regexp {Found \d+ unannotated drivers\.\n(.*?)Found} $load_text -> names
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } elseif {[llength [get_pins -quiet $name]]} {
      set net [[get_pins $name] net]
    } else {
      continue
    }
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
      incr unloaded
    }
  }
}
if {$unannotated - $unloaded + $partial > 0} {
  stop_session $session_key "[expr {$unannotated - $unloaded}] unannotated and $partial partially annotated drivers"
}
if {$level eq "flat" && [llength $partitions] != 4} {
  stop_session $session_key "[llength $partitions] instances of ctt_chan in the top, not 4"
}

# Cells without a timing view
# Fillers and taps have no signal pin and may stand in the netlist as black
# boxes; any other cell without a view would cut its paths.
set missing {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  if {[get_property $instance liberty_cell] ne ""} continue
  if {[llength [get_pins -quiet -of_objects $instance]]} {
    dict incr missing [get_property $instance ref_name]
  }
}
if {[dict size $missing]} {
  stop_session $session_key "cells without a timing view: $missing"
}

# Clocks
# The top's constraints leave the partitions to their own views, so flat
# timing adds each partition's three gated clocks as its own constraints
# define them, named after the instance (u_chan0/clk_core). They are created
# before the top's constraints are read, because the port delays there are
# taken at the mean arrival of each clock's own registers.
set chan_clocks {
  func {
    clk_core {u_core_gate -edges {1 2 3} 35.3}
    clk_half {u_half_gate -edges {1 2 5} 70.6}
    clk_qtr {u_qtr_gate -edges {1 2 9} 141.2}
  }
  shift {
    clk_core {u_core_gate -divide_by 1 150}
    clk_half {u_half_gate -divide_by 1 150}
    clk_qtr {u_qtr_gate -divide_by 1 150}
  }
}
foreach partition $partitions {
  dict for {name definition} [dict get $chan_clocks $mode] {
    lassign $definition gate option value uncertainty
    set cells [get_cells -quiet -filter "ref_name =~ ICG*" $partition/*$gate*]
    set pins [get_pins -quiet -of_objects $cells -filter "direction == output"]
    if {[llength $pins] != 1} {
      stop_session $session_key "[llength $pins] clock gates $gate in $partition, not 1"
    }
    create_generated_clock -name $partition/$name -source [get_ports clk_root] $option $value $pins
    set_clock_uncertainty -setup $uncertainty [get_clocks $partition/$name]
    set_clock_uncertainty -hold 8 [get_clocks $partition/$name]
  }
}

if {$clocks_propagated} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks_propagated} {
  set_propagated_clock [all_clocks]
} else {
  figure $session_key "$level $mode $corner clocks ideal, before the tree" - - info
}

# Clock arrivals
# Arrivals of the clock's rising edge are taken from the timer's clock paths
# with the constraints' derates, early (min) and late (max), so they count
# from the clk_root pin of the level. A lockup latch opens on the falling
# edge, but its rising-edge arrival is what the tree balances.
proc clock_arrivals {pin side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
      set time [ps [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      lappend found [list $clock $time $path]
    }
    $paths finish
  }
  return $found
}

# Source latency of the gated clocks
# A gated clock must leave its gate later than its master reaches the gate.
# With test_mode held at 1 by case analysis, the timer can lose the rising
# edge's source latency through the gate, and every path and figure of the
# clock would then read its registers about one gate's insertion too early.
if {$clocks_propagated} {
  sta::worst_slack_cmd max
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
      set output_times {}
      foreach arrival [clock_arrivals $source max] {
        if {[lindex $arrival 0] eq $name} {
          lappend output_times [lindex $arrival 1]
        }
      }
      set input_times {}
      foreach input [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"] {
        foreach arrival [clock_arrivals $input max] {
          lappend input_times [lindex $arrival 1]
        }
      }
      if {![llength $input_times]} continue
      set input_time [tcl::mathfunc::max {*}$input_times]
      set output_time [expr {[llength $output_times] ? [tcl::mathfunc::max {*}$output_times] : -1e30}]
      if {$output_time <= $input_time} {
        figure $session_key "$level $mode $corner $name source latency" \
          [expr {$output_time > -1e29 ? [format "%.1f" $output_time] : "none"}] [format "> %.1f" $input_time] FAIL
      }
    }
  }
}

# Every register needs a clock, or its paths drop out of the figures. A
# spare flop has its clock pin on a tie cell, so it has none by design.
set unclocked {}
set tied 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]]} continue
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    incr tied
    continue
  }
  lappend unclocked [get_full_name $pin]
}
if {$tied} {
  puts "$tied register clock pins on a tie cell (spare flops) are left out"
}
if {[llength $unclocked]} {
  puts [join [lrange $unclocked 0 19] \n]
  stop_session $session_key "[llength $unclocked] register clock pins without a clock"
}
