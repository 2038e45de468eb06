# ctt_top clock tree: an H-tree from the clock pin to the partitions and the
# top's own taps, trees below the taps, balance, then setup and hold repair
source [file dirname [info script]]/settings.tcl

load_stage $build/3_place.odb $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

# A buffer of the H-tree and its output net. The net takes a name of its own,
# since a SPEF name map that gives one name to a net and an instance leaves
# that net without parasitics in OpenSTA.
proc clock_node {name x y input} {
  global clock_tree_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_tree_buffer]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# A straight or L-shaped run from one node to the next, with repeaters where
# it is longer than the repeater distance
proc clock_run {name from to input} {
  global clock_repeater_distance
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max(1, int(ceil($length / $clock_repeater_distance)))}]
  set net $input
  for {set k 1} {$k < $pieces} {incr k} {
    # Along x first, then down in y
    set along [expr {$length * $k / $pieces}]
    set dx [expr {abs($x1 - $x0)}]
    if {$along <= $dx} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx)}]
    }
    set net [clock_node ${name}_repeater$k $x $y $net]
  }
  return [clock_node $name $x1 $y1 $net]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Sinks of the clock pin
set root_net [[$block findBTerm clk_root] getNet]
set partition_pins {}
set register_pins {}
set gate_pin ""
foreach iterm [$root_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $chan_master} {
    lappend partition_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    set gate_pin $iterm
  } else {
    lappend register_pins $iterm
  }
}
set partition_pins [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $partition_pins]
if {[llength $partition_pins] != 4 || $gate_pin eq ""} {
  error "clk_root should reach four partitions and the top's gate"
}
set gate [$gate_pin getInst]
set gated_net [[$gate findITerm GCLK] getNet]
foreach iterm [concat $partition_pins $register_pins [list $gate_pin]] {
  $iterm disconnect
}

# The memories join the register tree after it is built. The tree builder
# would put them on a macro tree of their own, clocked well before the flops.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_names} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne "NULL"} {
      lappend memory_pins $iterm
      $iterm disconnect
    }
  }
}

# H-tree
# The root stands under the clock pin and drives a branch buffer over the
# middle of each pair of partitions, on a trunk above the memories. Each
# partition's leaf stands right above its clk_root pin.
set root_xy [pin_centre [$block findBTerm clk_root]]
set core [$block getCoreArea]
set memory_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_names} {
    set memory_top [expr {max($memory_top, [microns [[$inst getBBox] yMax]])}]
  }
}
set trunk_y [expr {($memory_top + $macro_halo_y + [microns [$core yMax]]) / 2}]
set leaf_xy {}
foreach iterm $partition_pins {
  lassign [pin_centre $iterm] x y
  lappend leaf_xy [list $x [expr {$y + 1.0}]]
}
set root_x [lindex $root_xy 0]
set root_y [expr {[microns [$core yMax]] - 1.0}]
set west_x [expr {([lindex $leaf_xy 0 0] + [lindex $leaf_xy 1 0]) / 2}]
set east_x [expr {([lindex $leaf_xy 2 0] + [lindex $leaf_xy 3 0]) / 2}]

set root_out [clock_node clock_root $root_x $root_y $root_net]
set west [clock_run clock_branch_west [list $root_x $root_y] [list $west_x $trunk_y] $root_out]
set east [clock_run clock_branch_east [list $root_x $root_y] [list $east_x $trunk_y] $root_out]
set index 0
foreach iterm $partition_pins branch [list $west $west $east $east] branch_x [list $west_x $west_x $east_x $east_x] {
  set leaf [clock_run clock_leaf$index [list $branch_x $trunk_y] [lindex $leaf_xy $index] $branch]
  $iterm connect $leaf
  incr index
}

# The top's taps: its clock gate on the root net, and a tap for its clk_root
# registers beside the root
$gate_pin connect $root_out
set top_tap [clock_node clock_top_tap $root_x [expr {$root_y - 1.0}] $root_out]
set gate_location [$gate getLocation]
foreach iterm $register_pins {
  $iterm connect $top_tap
}

# Trees below the taps
clock_tree_synthesis \
  -clk_nets [list [$top_tap getName] [$gated_net getName]] \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -apply_ndr none
set_propagated_clock [all_clocks]

# The tree builder moves each tree's driver, here the tap and the gate, to
# the middle of its tree. On the root net they then loaded one branch of the
# trunk more than the other (the east one 20 ps late with the tap 53 um east
# of the root), so both go back beside the root.
$gate setLocation {*}$gate_location
set tap [$block findInst clock_top_tap]
$tap setLocation [dbu [expr {$root_x - [microns [[$tap getMaster] getWidth]] / 2}]] [dbu [expr {$root_y - 1.0}]]
detailed_placement
estimate_parasitics -placement

# Balance
# The partitions' registers are clocked the partition's insertion after their
# pin, and the top's registers their own tree's delay after their tap. Delay
# stages go ahead of the tap of each group that is early (both branch
# buffers for the partitions), until every group is within half a stage of
# the latest, and the last stage is then sized to close the rest.
proc view_insertion {lib side} {
  set file [open $lib]
  set text [read $file]
  close $file
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
  if {[regexp $pattern $text -> value]} {
    return $value
  }
  return 0.0
}
set chan_insertion [view_insertion $views/ctt_chan_slow.lib max]
set chan_insertion_fast [view_insertion $views/ctt_chan_fast.lib min]

# Mean arrival of each of the partition's clocks at its registers, from its
# clk_root pin at the slow corner, as written with the views. The top's
# clk_half registers aim at the partition's clk_half, and its clk_root
# registers at the partition's clk_root. Provisional views carry no tree, so
# the view's insertion stands in for both.
proc read_chan_clocks {corner insertion} {
  global views
  set clocks [dict create clk_half $insertion clk_root $insertion]
  if {[file exists $views/ctt_chan_$corner.clocks]} {
    set file [open $views/ctt_chan_$corner.clocks]
    foreach line [split [string trim [read $file]] \n] {
      dict set clocks [lindex $line 0] [lindex $line 1]
    }
    close $file
  }
  return $clocks
}
set chan_clocks [read_chan_clocks slow $chan_insertion]
set chan_clocks_fast [read_chan_clocks fast $chan_insertion_fast]

# Clock pins of the top's registers on one clock. clk_root also reaches the
# clk_half registers through the gate, so its own are those that clk_half
# does not reach.
proc register_clock_pins {clock} {
  set half {}
  foreach pin [all_registers -clock clk_half -clock_pins] {
    dict set half [get_full_name $pin] 1
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell] || $cell eq "ctt_chan"} continue
    if {$clock eq "clk_root" && [dict exists $half [get_full_name $pin]]} continue
    lappend pins $pin
  }
  return $pins
}

proc late_arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Arrival of each group against the partitions' pins: the partitions' own
# pins, and the top's registers less the partition's arrival of their clock
proc group_arrival {group} {
  global chan_clocks partition_pins leaves
  switch $group {
    partitions {
      set pins [lmap iterm $partition_pins {get_pins [[$iterm getInst] getName]/clk_root}]
      return [mean [late_arrivals $pins]]
    }
    gate {
      return [expr {[tcl::mathfunc::max {*}[dict values [leaf_means $leaves]]] - [dict get $chan_clocks clk_half]}]
    }
    registers {
      return [expr {[mean [late_arrivals [register_clock_pins clk_root]]] - [dict get $chan_clocks clk_root]}]
    }
  }
}

proc add_delay_stage {pins name} {
  global clock_delay_cell
  set index 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -buffer_cell $clock_delay_cell -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins $pin -location [list [microns $x] [microns $y]] -buffer_name ${name}_$index -net_name ${name}_${index}_out
    incr index
  }
  estimate_parasitics -placement
}

proc stage_driving {pin} {
  set net [get_nets -of_objects $pin]
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}

proc inst_location {name} {
  lassign [[[ord::get_db_block] findInst $name] getLocation] x y
  return [list [microns $x] [microns $y]]
}

# Branches of the H-tree
# Whatever else loads the root net can leave one branch of the trunk later
# than the other, so delay stages go ahead of the earlier branch until its
# two partitions are within half a leaf stage of the other two.
set branch_pins [dict create \
  clock_branch_west [lmap iterm [lrange $partition_pins 0 1] {get_pins [[$iterm getInst] getName]/clk_root}] \
  clock_branch_east [lmap iterm [lrange $partition_pins 2 3] {get_pins [[$iterm getInst] getName]/clk_root}]]
set step $clock_leaf_stage
for {set stage 1} {$stage <= 4} {incr stage} {
  set means [dict map {branch pins} $branch_pins {mean [late_arrivals $pins]}]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set early [dict filter $means script {branch value} {expr {$latest - $value > $step / 2}}]
  puts [format "branches: %s" $means]
  if {![dict size $early]} break
  dict for {branch value} $early {
    set input [get_pins $branch/A]
    insert_buffer -buffer_cell $clock_leaf_delay_cell -net [get_full_name [get_nets -of_objects $input]] -load_pins $input \
      -location [inst_location $branch] -buffer_name clock_branch_delay_$stage -net_name clock_branch_delay_${stage}_net
  }
  estimate_parasitics -placement
  set later [dict map {branch pins} $branch_pins {mean [late_arrivals $pins]}]
  set step [mean [lmap branch [dict keys $early] {expr {[dict get $later $branch] - [dict get $early $branch]}}]]
}

# Leaves below the gate
# The tree builder balances the tree below the gate by its levels, not by its
# wires, and its leaves came out 56 ps apart across the strip, the west ones
# late. A register that the builder left far from its leaf buffer moves to
# the nearest leaf. The balance below then judges the gate by its latest
# leaf, and the other leaves are evened out after it.
proc clock_leaves {} {
  set leaves [dict create]
  foreach pin [register_clock_pins clk_half] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin
  }
  return $leaves
}

proc leaf_means {leaves} {
  return [dict map {leaf pins} $leaves {mean [late_arrivals $pins]}]
}

set leaves [clock_leaves]
set leaf_xy [dict map {leaf pins} $leaves {inst_location $leaf}]

# A buffer that drives registers and further buffers would carry the delay
# stages of its own registers into every leaf below it, so its registers
# move to the nearest leaf that drives registers alone. The tree builder's
# dummy loads have no output net and don't count.
set mixed [dict create]
dict for {leaf pins} $leaves {
  set net [[[[ord::get_db_block] findInst $leaf] findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      dict set mixed $leaf 1
    }
  }
}

set moved 0
dict for {leaf pins} $leaves {
  lassign [dict get $leaf_xy $leaf] lx ly
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [inst_location [$inst getName]] px py
    if {![dict exists $mixed $leaf] && abs($px - $lx) + abs($py - $ly) <= $clock_leaf_reach} continue
    set nearest $leaf
    set best [expr {[dict exists $mixed $leaf] ? 1e9 : abs($px - $lx) + abs($py - $ly)}]
    dict for {other xy} $leaf_xy {
      if {[dict exists $mixed $other]} continue
      lassign $xy ox oy
      if {abs($px - $ox) + abs($py - $oy) < $best} {
        set nearest $other
        set best [expr {abs($px - $ox) + abs($py - $oy)}]
      }
    }
    if {$nearest eq $leaf} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $net} {
        $iterm disconnect
        $iterm connect [[[[ord::get_db_block] findInst $nearest] findITerm Y] getNet]
      }
    }
    incr moved
  }
}
estimate_parasitics -placement
set leaves [clock_leaves]
puts [format "leaves: %d below the gate, %d registers moved to a nearer leaf, %d buffers with registers and buffers" \
  [dict size $leaves] $moved [dict size $mixed]]

set delay_pins [dict create \
  partitions [get_pins {clock_branch_west/A clock_branch_east/A}] \
  gate [get_pins [$gate getName]/CLK] \
  registers [get_pins clock_top_tap/A]]
set arrivals [dict map {group pin} $delay_pins {group_arrival $group}]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "balance: partition clocks %s, arrivals at the partitions' pins %s, target %.1f ps" $chan_clocks $arrivals $target]

dict for {group pin} $delay_pins {
  set arrival [dict get $arrivals $group]
  set stages 0
  set step 0.0
  while {$target - $arrival > max($step / 2, 2.0)} {
    if {[incr stages] > 60} {
      error "balance: $group still [expr {$target - $arrival}] ps early after 60 stages"
    }
    add_delay_stage $pin clock_delay_${group}_$stages
    set previous $arrival
    set arrival [group_arrival $group]
    set step [expr {$arrival - $previous}]
  }
  if {$stages > 0} {
    set lasts [lmap one $pin {stage_driving $one}]
    set best ""
    foreach cell $clock_delay_cells {
      foreach last $lasts {
        replace_cell $last $cell
      }
      estimate_parasitics -placement
      set gap [expr {abs($target - [group_arrival $group])}]
      if {$best eq "" || $gap < $best_gap} {
        set best $cell
        set best_gap $gap
      }
    }
    foreach last $lasts {
      replace_cell $last $best
    }
    estimate_parasitics -placement
  }
  puts [format "balance: %s %d stages, %.1f ps against %.1f" $group $stages [group_arrival $group] $target]
}

# Target of the leaves: the partitions' clk_half arrival, or the latest leaf
# where that is later
set pins [lmap iterm $partition_pins {get_pins [[$iterm getInst] getName]/clk_root}]
set latest [expr {max([tcl::mathfunc::max {*}[dict values [leaf_means $leaves]]], [mean [late_arrivals $pins]] + [dict get $chan_clocks clk_half])}]
set step $clock_leaf_stage

# Each memory gets a buffer of its own, since its clock pin alone would load
# a leaf net by 25 fF. The buffer hangs on the register tree nearby, on a net
# one to three levels above a leaf, whichever brings the memory closest to
# the leaves' target with whole leaf stages, and then counts as a leaf. The
# buffer's load also delays the leaves below that net, which no stage can
# undo, so that delay counts twice against a net. A net that leaves the
# memory late is taken last. A leaf's own net is never taken, since the
# stages that even out that leaf would delay the memory too.
set register_pins_half [register_clock_pins clk_half]
set buffer_master [[ord::get_db] findMaster $clock_memory_buffer]
set index 0
foreach iterm $memory_pins {
  set name [[$iterm getInst] getName]
  lassign [pin_centre $iterm] mx my
  set buffer [odb::dbInst_create $block $buffer_master clock_memory$index]
  $buffer setLocation [dbu $mx] [dbu $my]
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block clock_memory${index}_net]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  $iterm connect $out
  incr index

  set distances [dict create]
  foreach pin $register_pins_half {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    set distance [expr {abs([microns [$box xMin]] - $mx) + abs([microns [$box yMin]] - $my)}]
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $distances $net] || $distance < [dict get $distances $net]} {
      dict set distances $net $distance
    }
  }
  set candidates {}
  foreach {net distance} [lrange [lsort -stride 2 -index 1 -real $distances] 0 [expr {2 * $memory_clock_candidates - 1}]] {
    for {set level 0} {$level < 3} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
      set net [[[$driver getInst] findITerm A] getNet]
      lappend candidates $net $distance
    }
  }

  set input [$buffer findITerm A]
  set best ""
  set before [leaf_means $leaves]
  foreach {net distance} $candidates {
    $input connect $net
    estimate_parasitics -placement
    set gap [expr {$latest - [get_property [get_pins $name/clk] arrival_max_rise]}]
    set after [leaf_means $leaves]
    set delayed [tcl::mathfunc::max {*}[dict values [dict map {leaf value} $after {expr {$value - [dict get $before $leaf]}}]]]
    if {$gap >= -$step / 2} {
      set score [expr {abs($gap - $step * max(0, round($gap / $step))) + 2 * $delayed}]
    } else {
      set score [expr {1000 - $gap}]
    }
    if {$best eq "" || $score < $best_score} {
      set best $net
      set best_score $score
      set best_distance $distance
    }
    $input disconnect
  }
  $input connect $best
  dict set leaves [$buffer getName] [list [get_pins $name/clk]]
  puts [format "clock: %s on %s, %.1f um away, %.1f ps early" $name [$best getName] $best_distance \
    [expr {$latest - [get_property [get_pins $name/clk] arrival_max_rise]}]]
}
estimate_parasitics -placement

# Leaves evened out
# Each pass puts a delay stage ahead of every leaf that is early by more than
# half a stage (as measured on the pass before) against the target. When
# every leaf is early, the stage goes ahead of the gate instead.
for {set pass 1} {$pass <= 8} {incr pass} {
  set means [leaf_means $leaves]
  set early [dict filter $means script {leaf value} {expr {$latest - $value > $step / 2}}]
  puts [format "leaves: pass %d, %.1f to %.1f ps against %.1f, %d early" $pass \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $latest [dict size $early]]
  if {![dict size $early]} break
  set inputs [lmap leaf [dict keys $early] {get_pins $leaf/A}]
  if {[dict size $early] == [dict size $means]} {
    set inputs [list [get_pins [$gate getName]/CLK]]
  }
  set index 0
  foreach input $inputs {
    set inst [get_full_name [get_cells -of_objects $input]]
    insert_buffer -buffer_cell $clock_leaf_delay_cell -net [get_full_name [get_nets -of_objects $input]] -load_pins $input \
      -location [inst_location $inst] -buffer_name clock_leaf_delay_${pass}_$index -net_name clock_leaf_delay_${pass}_${index}_net
    incr index
  }
  estimate_parasitics -placement
  set later [leaf_means $leaves]
  set step [mean [lmap leaf [dict keys $early] {expr {[dict get $later $leaf] - [dict get $early $leaf]}}]]
}

detailed_placement
estimate_parasitics -placement

# Late arrivals at the slow corner and early ones at the fast corner
proc report_clock_arrivals {file} {
  global partition_pins chan_clocks chan_clocks_fast
  set out [open $file w]
  puts $out [format "%-34s %6s %8s %8s %8s %10s" "clock sinks" count min mean max "fast mean"]
  foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    set pin [get_pins $name/clk_root]
    set slow [expr {[get_property $pin arrival_max_rise] + [dict get $chan_clocks clk_half]}]
    set fast [expr {[get_property $pin arrival_min_rise] + [dict get $chan_clocks_fast clk_half]}]
    puts $out [format "%-34s %6d %8.1f %8.1f %8.1f %10.1f" "$name clk_half (by its views)" 1 $slow $slow $slow $fast]
  }
  set memories {}
  foreach pin [get_pins -hierarchical */clk] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend memories $pin
    }
  }
  foreach {title pins} [list "top clk_root registers" [register_clock_pins clk_root] \
      "top clk_half registers" [register_clock_pins clk_half] "top memories" $memories] {
    set values [late_arrivals $pins]
    set fast [mean [lmap pin $pins {get_property $pin arrival_min_rise}]]
    puts $out [format "%-34s %6d %8.1f %8.1f %8.1f %10.1f" $title [llength $values] \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] $fast]
  }
  close $out
  puts [exec cat $file]
}
file mkdir $build/reports
report_clock_arrivals $build/reports/4_cts.clock.rpt

# Port budgets follow the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Scan enable and test mode are left free while repairing, as in placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

repair_timing -setup -skip_last_gasp -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin -max_passes $repair_passes
detailed_placement
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_clock_arrivals $build/reports/4_cts.clock.rpt
report_stage_timing $build/reports/4_cts

global_connect
save_stage $build/4_cts.odb
