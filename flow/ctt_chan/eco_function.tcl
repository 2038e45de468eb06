# ctt_chan release 1.3: the new quarantine deadline as a functional ECO on
# the routed partition of release 1.2, before fill. The patch of
# eco/1.3/ctt_chan_patch.v takes over the nets that carried release 1.0's
# deadline sum (flow/scripts/eco_redrive.py finds them and proves the patched
# netlist equal to the new RTL's). Cells of release 1.2 stay where they are,
# and only the changed nets are routed again. The stage fails if setup or
# hold came out worse than its input or the router left a marker.
set lib_corners slow
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/eco_route.tcl
source [file dirname [info script]]/../scripts/spares.tcl

set start_db [expr {[info exists ::env(CHAN_START_DB)] ? $::env(CHAN_START_DB) : "build/ctt_chan_1_1/5_eco2.odb"}]
set redrive_file $build/eco_redrive/redrive.txt
set input_stage 5_function_start
set output_stage 5_eco2

# Hold is timed in a session of the fast corner alone, which also extracts the stage
set eco_hold_list_script [file normalize [file dirname [info script]]/eco_hold_list.tcl]
proc fast_hold_list {stage list} {
  global eco_hold_list_script
  set ::env(ECO_STAGE) $stage
  set ::env(ECO_LIST) $list
  set ::env(ECO_HOLD_MARGIN) 0.0
  exec openroad -exit -no_init -threads [ord::thread_count] $eco_hold_list_script >@ stdout 2>@ stderr
  set file [open $list.wns]
  set worst [string trim [read $file]]
  close $file
  return $worst
}

# Input figures, on a copy of the start in this build
file mkdir $build/reports
file copy -force $start_db $build/$input_stage.odb
load_stage $build/$input_stage.odb $sdc_func
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_func
set hold_in [fast_hold_list $input_stage $build/${input_stage}_hold.txt]
read_spef $build/$input_stage.spef
read_sdc $sdc_func
set setup_in [sta::worst_slack -max]
puts [format "eco function: input setup %.1f ps (slow), hold %.1f ps (fast)" $setup_in $hold_in]

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco function: no instance $name"
  }
  return $inst
}

proc is_signal {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}}]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Every net whose pins change loses its wires
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] $net
  }
}

global_route -start_incremental

set file [open $redrive_file]
set lines [split [string trim [read $file]] "\n"]
close $file

# Nets taken over: their old drivers let go
set taken [dict create]
foreach line $lines {
  lassign [split $line " "] kind name pin
  if {$kind ne "redrive"} continue
  set iterm [[find_inst $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco function: no net on $name/$pin"
  }
  $iterm disconnect
  dict set taken $name/$pin $net
  touch $net
}

set cells {}
set patch_registers {}
foreach line $lines {
  lassign [split $line " "] kind name master
  if {$kind ne "cell"} continue
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco function: no master $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco function: $name is in the database already"
  }
  lappend cells [odb::dbInst_create $block $master_object $name]
}

foreach line $lines {
  set fields [split $line " "]
  lassign $fields kind name pin spec a b
  if {$kind ne "pin"} continue
  switch $spec {
    taken {
      set net [dict get $taken $a/$b]
    }
    register {
      set net [[[find_inst $a] findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "eco function: register $a drives no net"
      }
      lappend patch_registers $a
    }
    net {
      set net [$block findNet $a]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $a]
      }
    }
    default {
      error "eco function: net kind $spec not understood"
    }
  }
  [[$block findInst $name] findITerm $pin] connect $net
  touch $net
}
puts "eco function: [dict size $taken] nets taken over by [llength $cells] patch cells"

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each register that the patch reads drives it through a buffer of its own
# beside the register, so that the patch's loads and wires neither slow the
# register's own paths nor hang on it as a long net. With the patch on the
# registers' nets, the first routed run missed setup by 34.6 ps, 187 ps of
# it in a QUARANTINE register driving 17 fF.
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set buffers {}
set buffer_place [dict create]
foreach register [lsort -unique $patch_registers] {
  set inst [find_inst $register]
  set net [[$inst findITerm QN] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $cells [$iterm getInst]] >= 0} {
      lappend loads $iterm
    }
  }
  set index [expr {[llength $buffers] + 1}]
  set buffer [odb::dbInst_create $block $buffer_master eco_1_3_patch_buffer_$index]
  set out [odb::dbNet_create $block eco_1_3_patch_buffer_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  touch $out
  lappend buffers $buffer
  dict set buffer_place [$buffer getName] [pin_point [$inst findITerm QN]]
}
puts "eco function: [llength $buffers] registers drive the patch through buffers"

# First places: each buffer at its register, and each patch cell at the
# centroid of the pins that it connects to, placed ones first, then a few
# rounds over the new cells themselves
set placed $buffer_place
for {set round 0} {$round < 8} {incr round} {
  set next $buffer_place
  foreach inst $cells {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![is_signal $net]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set key [$other_inst getName]
        if {[dict exists $before $key]} {
          lassign [pin_point $other] x y
        } elseif {[dict exists $placed $key]} {
          lassign [dict get $placed $key] x y
        } else {
          continue
        }
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    if {$count} {
      dict set next [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
  set placed $next
}

# Each new cell in the free span nearest its first place, clear of every
# cell and of the M1 and M2 wires, so that it shorts nothing that is routed
set cells [concat $buffers $cells]
set free [spare_free_spans]
foreach inst $cells {
  if {![dict exists $placed [$inst getName]]} {
    error "eco function: [$inst getName] connects to nothing placed"
  }
  lassign [dict get $placed [$inst getName]] x y
  place_in_free_span $inst free [expr {round($x)}] [expr {round($y)}]
}

# Only new cells move
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco function: $name moved or changed"
    incr moved
  }
}
if {$moved} {
  error "eco function: $moved cells of release 1.2 moved"
}
set displacement 0.0
foreach inst $cells {
  lassign [dict get $placed [$inst getName]] x y
  lassign [$inst getLocation] px py
  set displacement [expr {max($displacement, abs($px - $x) + abs($py - $y))}]
}
puts [format "eco function: %d new cells placed, largest move from the first place %.1f um" \
  [llength $cells] [microns $displacement]]

# Routing of the changed nets
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco function: [dict size $touched] nets rerouted"
global_route -end_incremental
set drc_report $build/reports/${output_stage}_drc.rpt
eco_detailed_route $drc_report
global_connect
save_stage $build/$output_stage.odb

# Both corners again, on fresh extraction
set hold_out [fast_hold_list $output_stage $build/${output_stage}_hold.txt]
read_spef $build/$output_stage.spef
read_sdc $sdc_func
set setup_out [sta::worst_slack -max]
puts [format "eco function: routed setup %.1f ps (slow), hold %.1f ps (fast)" $setup_out $hold_out]

# A setup miss is repaired on the new cells alone: cells of release 1.2 are
# untouchable, so only the patch is sized and buffered, and the nets of new
# cells are routed again
set repaired 0
if {$setup_out < 0.0} {
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  global_route -start_incremental
  # Repair reads placement parasitics: from the kept global routes it stops
  # with RSZ-0074 on nets whose guides the detailed route has outgrown
  estimate_parasitics -placement
  # Rebuffering can stop with RSZ-0074 on a net whose route falls short of
  # a pin, as in release 1.0's ECO: sizing alone then goes on
  if {[catch {repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
                -max_passes $repair_passes} message]} {
    puts "eco function: setup repair stopped ($message), again without buffering"
    repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
      -max_passes $repair_passes -skip_buffering
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setDoNotTouch 0
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  set rerouted [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr repaired
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[is_signal $net] && ![dict exists $rerouted [$net getName]]} {
        dict set rerouted [$net getName] $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  foreach net [dict values $rerouted] {
    dict set touched [$net getName] $net
  }
  puts "eco function: setup repair, [dict size $rerouted] nets of $repaired new cells rerouted"
  global_route -end_incremental
  eco_detailed_route $drc_report
  global_connect
  save_stage $build/$output_stage.odb
  set hold_out [fast_hold_list $output_stage $build/${output_stage}_hold.txt]
  read_spef $build/$output_stage.spef
  read_sdc $sdc_func
  set setup_out [sta::worst_slack -max]
  puts [format "eco function: repaired setup %.1f ps (slow), hold %.1f ps (fast)" $setup_out $hold_out]
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco function: $name moved or changed"
    incr moved
  }
}
if {$moved} {
  error "eco function: $moved cells of release 1.2 moved or changed in the setup repair"
}
set markers 0
if {[file exists $drc_report]} {
  set markers [llength [regexp -all -inline {violation type} [exec cat $drc_report]]]
}
report_stage_timing $build/reports/$output_stage

# Paths into the registers that read the new deadline
set data_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^u_record_pipe\.(expire_data|forward_record)\\\[(4[6-9]|5[0-9]|6[0-2])\\\]} [$inst getName]]} {
    lappend data_pins [get_pins [string map {\\ {}} [$inst getName]]/D]
  }
}
if {[llength $data_pins] != 34} {
  error "eco function: [llength $data_pins] deadline registers found, 34 expected"
}
report_checks -path_delay max -to $data_pins -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $build/reports/${output_stage}_deadline.setup.rpt
set deadline_worst 1e30
foreach pin $data_pins {
  set deadline_worst [expr {min($deadline_worst, [get_property $pin slack_max])}]
}

set summary [open $build/reports/${output_stage}_check.rpt w]
puts $summary [format "%-40s %10s %10s" figure input output]
puts $summary [format "%-40s %10.1f %10.1f" "setup WNS slow (ps)" $setup_in $setup_out]
puts $summary [format "%-40s %10s %10.1f" "setup WNS slow, deadline registers (ps)" - $deadline_worst]
puts $summary [format "%-40s %10.1f %10.1f" "hold WNS fast (ps)" $hold_in $hold_out]
puts $summary [format "%-40s %10s %10d" "patch cells and buffers" - [llength $cells]]
puts $summary [format "%-40s %10s %10d" "new cells after setup repair" - $repaired]
puts $summary [format "%-40s %10s %10d" "nets taken over" - [dict size $taken]]
puts $summary [format "%-40s %10s %10d" "nets rerouted" - [dict size $touched]]
puts $summary [format "%-40s %10s %10d" "router markers" - $markers]
close $summary
puts [exec cat $build/reports/${output_stage}_check.rpt]

if {$setup_out < min($setup_in, 0.0) || $hold_out < min($hold_in, 0.0) || $markers > 0} {
  file rename -force $build/$output_stage.odb $build/$output_stage.rejected.odb
  error "eco function: worse than the input (setup $setup_in to $setup_out ps, hold $hold_in to $hold_out ps, $markers router markers)"
}
