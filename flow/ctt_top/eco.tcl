# ctt_top hold ECO on the routed top. Hold is listed on extracted parasitics
# in a session of the fast corner alone (eco_hold_list.tcl), delay cells go
# ahead of each listed endpoint in a session of the slow corner, where their
# setup cost is read, and only the changed nets are rerouted. After each
# reroute the top is extracted and timed again, and the round repeats while
# hold misses remain. The stage fails if setup or hold came out worse than
# its input.
set lib_corners slow
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/eco_route.tcl

set input_stage 5_route
set output_stage 5_eco
set eco_hold_margin 8.0
set max_rounds 3
set hold_cell BUFx2_ASAP7_75t_R
# A delay cell of this type adds about 10 ps at the fast corner; one goes in
# for each step of shortfall, where setup leaves room for it at the slow one
set hold_step 8.0
set setup_per_cell 30.0

load_stage $build/$input_stage.odb $sdc_func
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set eco_hold_list_script [file normalize [file dirname [info script]]/eco_hold_list.tcl]
proc fast_hold_list {stage list} {
  global eco_hold_margin eco_hold_list_script
  set ::env(ECO_STAGE) $stage
  set ::env(ECO_LIST) $list
  set ::env(ECO_HOLD_MARGIN) $eco_hold_margin
  exec openroad -exit -no_init -threads [ord::thread_count] $eco_hold_list_script >@ stdout 2>@ stderr
  set file [open $list.wns]
  set worst [string trim [read $file]]
  close $file
  return $worst
}

proc hold_entries {list} {
  set file [open $list]
  set entries [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not $entries {}]
}

proc slow_setup {stage} {
  global build sdc_func
  read_spef $build/$stage.spef
  read_sdc $sdc_func
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set worst [sta::worst_slack -max]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  return $worst
}

proc marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  return [llength [regexp -all -inline {violation type} [exec cat $report]]]
}

# Input figures
set hold_list $build/${output_stage}_hold_0.txt
set hold_in [fast_hold_list $input_stage $hold_list]
set setup_in [slow_setup $input_stage]
set markers_in [marker_count $build/reports/5_route_drc.rpt]
puts [format "eco: input setup %.1f ps (slow), hold %.1f ps (fast), %d endpoints under %.1f ps" \
  $setup_in $hold_in [llength [hold_entries $hold_list]] $eco_hold_margin]

set setup_out $setup_in
set hold_out $hold_in
set markers $markers_in
set added 0
set skipped {}
for {set round 1} {$round <= $max_rounds && [llength [hold_entries $hold_list]] > 0} {incr round} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental

  # Scan enable and test mode free, as in the list, so that the setup cost
  # is read in both modes
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set round_added 0
  foreach line [hold_entries $hold_list] {
    lassign $line name shortfall
    # An endpoint is a load pin, or an output port
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "hold list: no pin or port $name"
    }
    set stages [expr {int(ceil($shortfall / $hold_step))}]
    set setup [get_property $pin slack_max]
    if {$setup < $setup_per_cell * $stages} {
      lappend skipped $name
      puts [format "hold: %s, %.1f ps short, left: %.1f ps of setup slack is too little for %d delay cells" \
        $name $shortfall $setup $stages]
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      # An output port's budget is the chip's: it is left to the list
      lappend skipped $name
      puts [format "hold: %s, %.1f ps short, left: an output port" $name $shortfall]
      continue
    }
    for {set k 0} {$k < $stages} {incr k} {
      set buffer eco_hold_${round}_[incr round_added]
      set net [get_full_name [get_nets -of_objects $pin]]
      insert_buffer -buffer_cell $hold_cell -net $net -load_pins $pin \
        -buffer_name $buffer -net_name ${buffer}_net
    }
    puts [format "hold: %s, %.1f ps short, %d delay cells, setup slack %.1f ps" $name $shortfall $stages $setup]
  }
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  incr added $round_added
  if {$round_added == 0} {
    global_route -end_incremental
    break
  }

  # Only new cells move
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Nets whose pins were added, resized or moved lose their wires
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, $round_added delay cells, [dict size $touched] nets rerouted"

  global_route -end_incremental
  set drc_report $build/reports/${output_stage}_drc_$round.rpt
  eco_detailed_route $drc_report
  global_connect
  save_stage $build/$output_stage.odb

  set hold_list $build/${output_stage}_hold_$round.txt
  set hold_out [fast_hold_list $output_stage $hold_list]
  set setup_out [slow_setup $output_stage]
  set markers [marker_count $drc_report]
  puts [format "eco: round %d, setup %.1f ps (slow), hold %.1f ps (fast), %d endpoints under %.1f ps, %d router markers" \
    $round $setup_out $hold_out [llength [hold_entries $hold_list]] $eco_hold_margin $markers]
}

# Nothing to mend: the routed stage passes through unchanged
if {$added == 0} {
  save_stage $build/$output_stage.odb
}
report_stage_timing $build/reports/$output_stage

set summary [open $build/reports/${output_stage}_check.rpt w]
puts $summary [format "%-24s %10s %10s" figure input output]
puts $summary [format "%-24s %10.1f %10.1f" "setup WNS slow (ps)" $setup_in $setup_out]
puts $summary [format "%-24s %10.1f %10.1f" "hold WNS fast (ps)" $hold_in $hold_out]
puts $summary [format "%-24s %10d %10d" "router markers" $markers_in $markers]
puts $summary [format "%-24s %10s %10d" "delay cells" - $added]
puts $summary [format "%-24s %10s %10d" "endpoints left for setup" - [llength $skipped]]
close $summary
puts [exec cat $build/reports/${output_stage}_check.rpt]

# The stage fails where either corner got worse than its input, or the
# router left markers
if {$setup_out < min($setup_in, 0.0) || $hold_out < min($hold_in, 0.0) || $markers > $markers_in} {
  file rename -force $build/$output_stage.odb $build/$output_stage.rejected.odb
  error "eco: worse than its input (setup $setup_in to $setup_out ps, hold $hold_in to $hold_out ps, markers $markers_in to $markers)"
}
