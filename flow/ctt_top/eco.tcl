# ctt_top hold ECO on the routed top. Hold is listed on extracted parasitics
# in a session of the fast corner alone (eco_hold_list.tcl), and across the
# hierarchy with the routed partition's netlist and parasitics in each mode
# (eco_flat_hold_list.tcl), since the partition's views carry no on-chip
# variation. Delay cells go ahead of each listed pin in a session of the slow
# corner, where their setup cost is read, and only the changed nets are
# rerouted. After each reroute the top is extracted and timed again, and the
# round repeats while hold misses remain. The stage fails if setup or hold
# came out worse than its input.
set lib_corners slow
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/eco_route.tcl

set input_stage 5_route
set output_stage 5_eco
set eco_hold_margin 8.0
# Across the hierarchy the margin need only cover the difference between
# this extraction and sign-off's, which read the same on the release layouts
set eco_flat_hold_margin 3.0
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

# Inputs of the sessions across the hierarchy, laid out as sign-off's outputs
# are: the partition's netlist (written once) and SPEF, the top's netlist and
# SPEF of the stage being timed
set chan_build [expr {[info exists ::env(CHAN_BUILD)] ? $::env(CHAN_BUILD) : "build/ctt_chan"}]
set flat_dir [file normalize $build/eco_flat]
file delete -force $flat_dir
file mkdir $flat_dir/chan/layout $flat_dir/chan/parasitics $flat_dir/top/layout $flat_dir/top/parasitics
set ::env(CHAN_DB) $chan_build/6_final.odb
set ::env(NETLIST) $flat_dir/chan/layout/final.v
exec openroad -exit -no_init [file dirname [info script]]/eco_chan_netlist.tcl >@ stdout 2>@ stderr
foreach corner {SS FF} {
  file link -symbolic $flat_dir/chan/parasitics/$corner.spef [file normalize $chan_build/6_final.spef]
}

set eco_flat_script [file normalize [file dirname [info script]]/eco_flat_hold_list.tcl]
proc flat_hold_list {stage list} {
  global build flat_dir eco_flat_script eco_flat_hold_margin filler_cells tap_master platform_dir
  write_verilog -remove_cells [concat $filler_cells $tap_master] $flat_dir/top/layout/final.v
  file delete $flat_dir/top/parasitics/FF.spef
  file link -symbolic $flat_dir/top/parasitics/FF.spef [file normalize $build/$stage.spef]
  # Both modes side by side, each with half of the threads
  set threads [expr {max(1, [ord::thread_count] / 2)}]
  set commands {}
  foreach mode {func shift} {
    lappend commands "LEVEL=flat MODE=$mode CORNER=FF CHAN_OUT=$flat_dir/chan TOP_OUT=$flat_dir/top\
 OUT=$flat_dir/$mode FLOW_HOME=$::env(FLOW_HOME)\
 ECO_LIST=$list.$mode ECO_HOLD_MARGIN=$eco_flat_hold_margin\
 sta -no_init -threads $threads -exit $eco_flat_script > $flat_dir/$mode.log 2>&1"
  }
  set status [catch {exec sh -c "status=0; ([lindex $commands 0]) & a=\$!; ([lindex $commands 1]) & b=\$!;\
    wait \$a || status=1; wait \$b || status=1; exit \$status"} message]
  foreach mode {func shift} {
    puts [exec tail -n 1 $flat_dir/$mode.log]
  }
  if {$status} {
    error "eco: a session across the hierarchy failed ($message), see $flat_dir"
  }
  # One list: the largest shortfall of each pin over both modes
  set shortfalls [dict create]
  set worst 1e9
  foreach mode {func shift} {
    foreach entry [hold_entries $list.$mode] {
      lassign $entry name shortfall
      if {![dict exists $shortfalls $name] || [dict get $shortfalls $name] < $shortfall} {
        dict set shortfalls $name $shortfall
      }
    }
    set file [open $list.$mode.wns]
    set worst [expr {min($worst, [string trim [read $file]])}]
    close $file
  }
  set file [open $list w]
  dict for {name shortfall} $shortfalls {
    puts $file "$name $shortfall"
  }
  close $file
  return $worst
}

# Clock balance across the hierarchy at the slow corner
# (eco_clock_balance.tcl): with CHOOSE 1 it lists the threshold-voltage
# swaps that it chose, and either way it reports the block skew of the stage
set eco_balance_script [file normalize [file dirname [info script]]/eco_clock_balance.tcl]
proc clock_balance {stage list report choose} {
  global build flat_dir eco_balance_script filler_cells tap_master
  write_verilog -remove_cells [concat $filler_cells $tap_master] $flat_dir/top/layout/final.v
  file delete $flat_dir/top/parasitics/SS.spef
  file link -symbolic $flat_dir/top/parasitics/SS.spef [file normalize $build/$stage.spef]
  set command "LEVEL=flat MODE=func CORNER=SS CHAN_OUT=$flat_dir/chan TOP_OUT=$flat_dir/top\
 OUT=$flat_dir/balance FLOW_HOME=$::env(FLOW_HOME) BALANCE_LIST=$list BALANCE_REPORT=$report BALANCE_CHOOSE=$choose\
 sta -no_init -threads [ord::thread_count] -exit $eco_balance_script > $flat_dir/balance.log 2>&1"
  if {[catch {exec sh -c $command} message]} {
    error "eco: the clock balance session failed ($message), see $flat_dir/balance.log"
  }
  puts [exec cat $report]
  set file [open $list.skew]
  set skew [string trim [read $file]]
  close $file
  return $skew
}

# The view list and the list across the hierarchy as one: the largest
# shortfall of each pin
proc merge_lists {out args} {
  set shortfalls [dict create]
  foreach list $args {
    foreach entry [hold_entries $list] {
      lassign $entry name shortfall
      if {![dict exists $shortfalls $name] || [dict get $shortfalls $name] < $shortfall} {
        dict set shortfalls $name $shortfall
      }
    }
  }
  set file [open $out w]
  dict for {name shortfall} $shortfalls {
    puts $file "$name $shortfall"
  }
  close $file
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
set hold_in [fast_hold_list $input_stage $hold_list.views]
set flat_hold_in [flat_hold_list $input_stage $hold_list.flat]
merge_lists $hold_list $hold_list.views $hold_list.flat
set setup_in [slow_setup $input_stage]
set markers_in [marker_count $build/reports/5_route_drc.rpt]

# Clocks first: the swaps that balance the partitions' trunk and the top's
# clk_half against each other change hold at every crossing, so the hold
# lists are taken again after them
set balance_list $build/${output_stage}_balance.txt
set skew_in [clock_balance $input_stage $balance_list $build/reports/${output_stage}_balance_in.rpt 1]
set swaps 0
set resized {}
set entries [hold_entries $balance_list]
if {[llength $entries]} {
  global_route -start_incremental
}
foreach entry $entries {
  lassign $entry name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: clock balance swap $name to $master_name names no cell or master"
  }
  set old_master [$inst getMaster]
  puts "eco: clock balance, $name [$old_master getName] to $master_name"
  if {![$inst swapMaster $master]} {
    error "eco: $name could not take $master_name"
  }
  if {[$master getWidth] != [$old_master getWidth]} {
    lappend resized $inst
  }
  incr swaps
}
# A smaller trunk buffer stands on the same sites with its pins elsewhere:
# its nets are rerouted
set markers_balance 0
if {[llength $entries]} {
  set nets [dict create]
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  if {[dict size $nets]} {
    puts "eco: clock balance, [llength $resized] smaller trunk buffers, [dict size $nets] nets rerouted"
    set drc_report $build/reports/${output_stage}_drc_balance.rpt
    eco_detailed_route $drc_report
    global_connect
    set markers_balance [marker_count $drc_report]
  }
}
if {$swaps} {
  save_stage $build/$output_stage.odb
  set hold_list $build/${output_stage}_hold_balanced.txt
  fast_hold_list $output_stage $hold_list.views
  flat_hold_list $output_stage $hold_list.flat
  merge_lists $hold_list $hold_list.views $hold_list.flat
  puts "eco: [llength [hold_entries $hold_list]] pins listed for hold after $swaps clock swaps"
}
puts [format "eco: input setup %.1f ps (slow), hold %.1f ps (fast) and %.1f ps across the hierarchy, %d pins listed" \
  $setup_in $hold_in $flat_hold_in [llength [hold_entries $hold_list]]]

set setup_out $setup_in
set hold_out $hold_in
set flat_hold_out $flat_hold_in
set markers [expr {max($markers_in, $markers_balance)}]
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
  set hold_out [fast_hold_list $output_stage $hold_list.views]
  set flat_hold_out [flat_hold_list $output_stage $hold_list.flat]
  merge_lists $hold_list $hold_list.views $hold_list.flat
  set setup_out [slow_setup $output_stage]
  set markers [marker_count $drc_report]
  puts [format "eco: round %d, setup %.1f ps (slow), hold %.1f ps (fast) and %.1f ps across the hierarchy, %d pins listed, %d router markers" \
    $round $setup_out $hold_out $flat_hold_out [llength [hold_entries $hold_list]] $markers]
}

# Nothing to mend: the routed stage passes through with its clock swaps
if {$added == 0} {
  save_stage $build/$output_stage.odb
}
# The block skew of what the stage leaves, on the parasitics of its last
# extraction (the input's, where nothing changed)
set last_stage [expr {$added > 0 || $swaps > 0 ? $output_stage : $input_stage}]
set skew_out [clock_balance $last_stage $balance_list.out $build/reports/${output_stage}_balance_out.rpt 0]
report_stage_timing $build/reports/$output_stage

set summary [open $build/reports/${output_stage}_check.rpt w]
puts $summary [format "%-24s %10s %10s" figure input output]
puts $summary [format "%-24s %10.1f %10.1f" "setup WNS slow (ps)" $setup_in $setup_out]
puts $summary [format "%-24s %10.1f %10.1f" "hold WNS fast (ps)" $hold_in $hold_out]
puts $summary [format "%-24s %10.1f %10.1f" "hold WNS fast, flat (ps)" $flat_hold_in $flat_hold_out]
puts $summary [format "%-24s %10.1f %10.1f" "block skew slow (ps)" $skew_in $skew_out]
puts $summary [format "%-24s %10s %10d" "clock swaps" - $swaps]
puts $summary [format "%-24s %10d %10d" "router markers" $markers_in $markers]
puts $summary [format "%-24s %10s %10d" "delay cells" - $added]
puts $summary [format "%-24s %10s %10d" "endpoints left for setup" - [llength $skipped]]
close $summary
puts [exec cat $build/reports/${output_stage}_check.rpt]

# The stage fails where either corner got worse than its input, or the
# router left markers
if {$setup_out < min($setup_in, 0.0) || $hold_out < min($hold_in, 0.0) || $flat_hold_out < min($flat_hold_in, 0.0)
    || $markers > $markers_in || $skew_out > $skew_in + 0.5} {
  file rename -force $build/$output_stage.odb $build/$output_stage.rejected.odb
  error "eco: worse than its input (setup $setup_in to $setup_out ps, hold $hold_in to $hold_out ps,\
    across the hierarchy $flat_hold_in to $flat_hold_out ps, markers $markers_in to $markers, block skew $skew_in to $skew_out ps)"
}
