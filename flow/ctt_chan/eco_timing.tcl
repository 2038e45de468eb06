# ctt_chan second ECO round on the routed partition. Setup and slew repair
# run together on the extracted parasitics of the first round, delay cells go
# ahead of the endpoints of a fast-corner hold list taken after that round,
# and only the changed nets are rerouted. After each reroute the partition is
# extracted and timed again at both corners, and the round repeats while hold
# misses remain. The stage fails if setup or hold came out worse than its input.
set lib_corners slow
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/eco_route.tcl

set input_stage 5_eco
set output_stage 5_eco2
set setup_margin 20.0
set hold_margin 8.0
set max_rounds 3
set hold_cell BUFx2_ASAP7_75t_R

load_stage $build/$input_stage.odb $sdc_func
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Hold is timed in a session of the fast corner alone, which also extracts the
# stage and writes its list of endpoints under the margin
set eco_hold_list_script [file normalize [file dirname [info script]]/eco_hold_list.tcl]
proc fast_hold_list {stage list} {
  global hold_margin eco_hold_list_script
  set ::env(ECO_STAGE) $stage
  set ::env(ECO_LIST) $list
  set ::env(ECO_HOLD_MARGIN) $hold_margin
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

# Input figures
set hold_in [fast_hold_list $input_stage $build/${output_stage}_hold_0.txt]
read_spef $build/$input_stage.spef
read_sdc $sdc_func
set setup_in [sta::worst_slack -max]
puts [format "eco: input setup %.1f ps (slow), hold %.1f ps (fast)" $setup_in $hold_in]
set hold_list $build/${output_stage}_hold_0.txt

# Nets with a marker of the last reroute
proc marker_nets {report} {
  set found [dict create]
  if {![file exists $report]} {
    return $found
  }
  set file [open $report]
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    if {$net ne "NULL"} {
      dict set found [$net getName] $net
    }
  }
  close $file
  return $found
}

set previous_markers $build/reports/5_eco_drc.rpt
set setup_out $setup_in
set hold_out $hold_in
for {set round 1} {$round <= $max_rounds} {incr round} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental

  # Slews, then setup, on the first round only
  if {$round == 1} {
    repair_design -slew_margin 15 -cap_margin 15
    # Rebuffering builds a tree from each net's global route, and stops with
    # RSZ-0074 where the first round's reroute left a net's route short of
    # one of its pins (treq_phase, on the first build with this stage). The
    # repair then goes on without buffering and cloning, and the stage says so.
    if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -max_passes $repair_passes} message]} {
      puts "eco: setup repair stopped ($message), again without buffering and cloning"
      if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -max_passes $repair_passes \
                    -skip_buffering -skip_gate_cloning} message]} {
        puts "eco: setup repair stopped again ($message), none this round"
      }
    }
  }

  # Hold: one delay cell of about 10 ps at the fast corner per 8 ps missed
  set added 0
  foreach line [hold_entries $hold_list] {
    lassign $line name shortfall
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "hold list: no pin $name"
    }
    set stages [expr {int(ceil($shortfall / 8.0))}]
    set setup [get_property $pin slack_max]
    if {$setup < 30.0 * $stages} {
      error "hold list: $name has $setup ps of setup slack, too little for $stages delay cells"
    }
    for {set k 0} {$k < $stages} {incr k} {
      set net [get_full_name [get_nets -of_objects $pin]]
      set buffer eco2_hold_${round}_[incr added]
      insert_buffer -buffer_cell $hold_cell -net $net -load_pins $pin \
        -buffer_name $buffer -net_name ${buffer}_net
    }
    puts [format "hold: %s, %.1f ps short, %d delay cells, setup slack %.1f ps" $name $shortfall $stages $setup]
  }

  # Only new and resized cells move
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
  set touched [marker_nets $previous_markers]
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
  puts "eco: round $round, $added delay cells, [dict size $touched] nets rerouted"

  global_route -end_incremental
  set previous_markers $build/reports/${output_stage}_drc_$round.rpt
  eco_detailed_route $previous_markers
  global_connect
  save_stage $build/$output_stage.odb

  # Both corners again, on fresh extraction
  set hold_list $build/${output_stage}_hold_$round.txt
  set hold_out [fast_hold_list $output_stage $hold_list]
  read_spef $build/$output_stage.spef
  read_sdc $sdc_func
  set setup_out [sta::worst_slack -max]
  set markers [llength [regexp -all -inline {violation type} [exec cat $previous_markers]]]
  puts [format "eco: round %d, setup %.1f ps (slow), hold %.1f ps (fast), %d endpoints under %.1f ps, %d router markers" \
    $round $setup_out $hold_out [llength [hold_entries $hold_list]] $hold_margin $markers]
  if {[llength [hold_entries $hold_list]] == 0} break
}

check_antennas -report_file $build/reports/${output_stage}_antenna.rpt
report_stage_timing $build/reports/$output_stage

set summary [open $build/reports/${output_stage}_check.rpt w]
puts $summary [format "%-22s %10s %10s" figure input output]
puts $summary [format "%-22s %10.1f %10.1f" "setup WNS slow (ps)" $setup_in $setup_out]
puts $summary [format "%-22s %10.1f %10.1f" "hold WNS fast (ps)" $hold_in $hold_out]
puts $summary [format "%-22s %10s %10d" "router markers" - $markers]
close $summary
puts [exec cat $build/reports/${output_stage}_check.rpt]

# The stage fails where either corner got worse than its input
if {$setup_out < min($setup_in, 0.0) || $hold_out < min($hold_in, 0.0)} {
  file rename -force $build/$output_stage.odb $build/$output_stage.rejected.odb
  error "eco: worse than its input (setup $setup_in to $setup_out ps, hold $hold_in to $hold_out ps)"
}
