# ctt_top release 1.1 functional ECO on the routed top of release 1.0. The
# changed registers come from the two synthesized netlists
# (flow/scripts/eco_cones.py). The new registers' cones are copied in as new
# cells, and the registers whose next state changes take the patch of
# eco/1.1/ctt_regs_patch.v on their present data inputs, which the cone script
# proves against the new netlist. The new registers join a clk_half leaf and
# the top's scan chain, and only the changed nets are routed again. Cells of
# release 1.0 stay where they are.
set lib_corners slow
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/eco_route.tcl
source [file dirname [info script]]/../scripts/extraction.tcl
source [file dirname [info script]]/../scripts/spares.tcl

set base_build [expr {[info exists ::env(TOP_BASE_BUILD)] ? $::env(TOP_BASE_BUILD) : "build/ctt_top"}]
set old_netlist [expr {[info exists ::env(OLD_NETLIST)] ? $::env(OLD_NETLIST) : "$base_build/synth.v"}]
set new_netlist $build/synth.v
set input_stage $base_build/5_eco
set output_stage 5_function
set cone_dir $build/eco_function

# Changed registers and their cones
file mkdir $cone_dir $build/reports
exec python3 $project_root/flow/scripts/eco_cones.py --old $old_netlist --new $new_netlist \
  --macro-lib $lib_dir/fakeram_256x64.lib --macro-lib $lib_dir/fakeram7_256x32.lib \
  --macro-lib $views/ctt_chan_slow.lib --patch $project_root/eco/1.1/ctt_regs_patch.v \
  --out $cone_dir >@ stdout 2>@ stderr

load_stage $input_stage.odb $sdc_func
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco function: no instance $name"
  }
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc is_signal {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}}]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Setup at the slow corner in both modes, as the hold ECO reads it: scan
# enable and test mode free
proc slow_setup {spef} {
  global sdc_func
  read_spef $spef
  read_sdc $sdc_func
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set worst [sta::worst_slack -max]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  return $worst
}
set setup_in [slow_setup $input_stage.spef]

# Every net whose pins change loses its wires
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] $net
  }
}

global_route -start_incremental

# Cone file: registers, cells, their pins and the registers' data nets
set file [open $cone_dir/cones.txt]
set lines [split [string trim [read $file]] "\n"]
close $file

set new_registers {}
set changed_registers {}
foreach line $lines {
  set fields [split $line " "]
  if {[lindex $fields 0] ne "register"} continue
  lassign $fields - name kind master clock
  set reason [join [lrange $fields 5 end] " "]
  puts "eco function: register $name, $reason"
  if {$kind eq "new"} {
    if {[$block findInst [db_name $name]] ne "NULL"} {
      error "eco function: new register $name is in the database already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    output_net $inst QN
    lappend new_registers $inst
  } else {
    lappend changed_registers [find_inst $name]
  }
}

set cells {}
foreach line $lines {
  set fields [split $line " "]
  if {[lindex $fields 0] ne "cell"} continue
  lassign $fields - name master
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco function: no master $master"
  }
  lappend cells [odb::dbInst_create $block $master_object $name]
}

proc spec_net {fields} {
  lassign $fields kind a b
  set block [ord::get_db_block]
  switch $kind {
    net {
      set net [$block findNet $a]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $a]
      }
      return $net
    }
    register {
      return [output_net [find_inst $a] QN]
    }
    macro {
      set iterm [[find_inst $a] findITerm $b]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco function: no net on macro pin $a/$b"
      }
      return [$iterm getNet]
    }
    data_in {
      set net [[[find_inst $a] findITerm D] getNet]
      if {$net eq "NULL"} {
        error "eco function: no net on the data input of $a"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $a]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco function: no net on port $a"
      }
      return [$bterm getNet]
    }
  }
  error "eco function: net kind $kind not understood"
}

foreach line $lines {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    pin {
      lassign $fields - name pin
      set net [spec_net [lrange $fields 3 end]]
      [[$block findInst $name] findITerm $pin] connect $net
      touch $net
    }
    data {
      set inst [find_inst [lindex $fields 1]]
      set iterm [$inst findITerm D]
      touch [$iterm getNet]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      set net [spec_net [lrange $fields 2 end]]
      $iterm connect $net
      touch $net
    }
  }
}
puts "eco function: [llength $new_registers] new registers, [llength $changed_registers] changed, [llength $cells] cone cells"

# First places: each new cell at the centroid of the pins that it connects
# to, placed ones first, then a few rounds over the new cells themselves
set new_insts [concat $new_registers $cells]
set placed [dict create]
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set round 0} {$round < 8} {incr round} {
  set next [dict create]
  foreach inst $new_insts {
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
set free [spare_free_spans]
foreach inst $new_insts {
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
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco function: $name moved or changed"
    incr moved
  }
}
if {$moved} {
  error "eco function: $moved cells of release 1.0 moved"
}
set displacement 0.0
foreach inst $new_insts {
  lassign [dict get $placed [$inst getName]] x y
  lassign [$inst getLocation] px py
  set displacement [expr {max($displacement, abs($px - $x) + abs($py - $y))}]
}
puts [format "eco function: %d new cells placed, largest move from the first place %.1f um" \
  [llength $new_insts] [microns $displacement]]

# Clock and scan enable of each new register: those of the nearest u_regs
# register on a clk_half leaf of the top's tree that has room. A leaf takes
# at most two new registers, since the leaves hold 11 to 13 registers and the
# clk_half skew across the block kept only 5.6 ps of margin in release 1.0.
# With the nearest leaf alone, one leaf took 29 of the 64 and its slew rose
# from 22 to 57 ps.
set leaf_limit 2
set neighbours {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![string match u_regs.* [$inst getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [string match clknet_leaf_*clk_half [$clock getName]]} {
    lappend neighbours $inst
  }
}
if {![llength $neighbours]} {
  error "eco function: no u_regs register on a clk_half leaf"
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set leaf_loads [dict create]
foreach inst $new_registers {
  set nearest ""
  set best 1e30
  foreach other $neighbours {
    set leaf [[[$other findITerm CLK] getNet] getName]
    if {[dict exists $leaf_loads $leaf] && [llength [dict get $leaf_loads $leaf]] >= $leaf_limit} continue
    set d [distance $inst $other]
    if {$d < $best} {
      set best $d
      set nearest $other
    }
  }
  if {$nearest eq ""} {
    error "eco function: no clk_half leaf with room for [$inst getName]"
  }
  set clock [[$nearest findITerm CLK] getNet]
  set enable [[$nearest findITerm SE] getNet]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SE] connect $enable
  touch $clock
  touch $enable
  dict lappend leaf_loads [$clock getName] [$inst getName]
}
dict for {leaf names} $leaf_loads {
  puts "eco function: [llength $names] new registers on $leaf"
}

# Scan chains of the top: each stage with the net at its scan input,
# through the buffers, delay cells and inverters between stages
proc stages_reached {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $cell] && $pin eq "SI"} {
        lappend found [list flop $inst $net]
      } elseif {[string match DLL* $cell] && $pin eq "D"} {
        lappend found [list latch $inst $net]
      } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        lappend found [list gate $inst $net]
      } elseif {$cell eq "ctt_chan" && [string match scan_in* $pin]} {
        lappend found [list block $inst $net]
      } elseif {$depth < 8 && [regexp {^(BUF|HB|INV)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $found
}

proc chain_stages {k} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$k\]"] getNet]
  set stages {}
  while 1 {
    set found [stages_reached $net]
    if {[llength $found] != 1} {
      error "eco function: chain $k, after [llength $stages] stages, [$net getName] reaches [llength $found] stages"
    }
    set stage [lindex $found 0]
    lappend stages $stage
    lassign $stage kind object
    switch $kind {
      flop {set net [output_net $object QN]}
      latch {set net [output_net $object Q]}
      gate {set net [output_net $object Y]}
      port {return $stages}
      block {error "eco function: chain $k enters a partition"}
    }
  }
}

proc flop_count {stages} {
  return [llength [lsearch -all -index 0 $stages flop]]
}

proc on_half {inst} {
  set clock [[$inst findITerm CLK] getNet]
  return [expr {$clock ne "NULL" && [string match *clk_half* [$clock getName]]}]
}

set chains {0 1}
set lengths_before {}
foreach k $chains {
  set stages [chain_stages $k]
  lappend lengths_before [flop_count $stages]
  dict set chain_of $k $stages
}

# Each new register goes into the link between two clk_half registers that
# adds the least wire, so that the chain stays inside its clk_half part
proc snake_key {inst} {
  lassign [$inst getLocation] x y
  set row [expr {int($y / [dbu 10.8])}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}
set ordered [lsort -command {apply {{a b} {
  lassign [snake_key $a] ra xa
  lassign [snake_key $b] rb xb
  expr {$ra != $rb ? $ra - $rb : ($xa < $xb ? -1 : ($xa > $xb ? 1 : 0))}
}}} $new_registers]

# Links as {chain previous next}, from the traced chains
set links {}
foreach k $chains {
  set stages [dict get $chain_of $k]
  for {set i 1} {$i < [llength $stages]} {incr i} {
    lassign [lindex $stages [expr {$i - 1}]] kind_a a
    lassign [lindex $stages $i] kind_b b
    if {$kind_a ne "flop" || $kind_b ne "flop"} continue
    if {![on_half $a] || ![on_half $b] || [string match *first_stage* [$a getName]]} continue
    lappend links [list $k $a $b]
  }
}
if {![llength $links]} {
  error "eco function: no link between clk_half registers in chains $chains"
}
set added_to [dict create]
foreach inst $ordered {
  set best 1e30
  set best_index -1
  set index 0
  foreach link $links {
    lassign $link k a b
    set cost [expr {[distance $a $inst] + [distance $inst $b] - [distance $a $b]}]
    if {$cost < $best} {
      set best $cost
      set best_index $index
    }
    incr index
  }
  lassign [lindex $links $best_index] k a b
  set scan_in [$b findITerm SI]
  set scan_net [$scan_in getNet]
  [$inst findITerm SI] connect $scan_net
  $scan_in disconnect
  set out_net [output_net $inst QN]
  $scan_in connect $out_net
  touch $scan_net
  touch $out_net
  set links [lreplace $links $best_index $best_index [list $k $a $inst] [list $k $inst $b]]
  dict incr added_to $k
}
set lengths_after {}
foreach k $chains {
  set stages [chain_stages $k]
  lappend lengths_after [flop_count $stages]
  set added [expr {[dict exists $added_to $k] ? [dict get $added_to $k] : 0}]
  puts "eco function: chain $k, [lindex $lengths_before $k] flops before, [flop_count $stages] after ($added new)"
}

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

set markers 0
if {[file exists $drc_report]} {
  set markers [llength [regexp -all -inline {violation type} [exec cat $drc_report]]]
}

# Hold at the fast corner in a session of its own (the hold ECO's list
# session, with no margin), which also writes the extraction. The new
# registers' hold is mended by the hold ECO that follows this stage.
set hold_list $build/reports/${output_stage}_hold.txt
set ::env(ECO_STAGE) $output_stage
set ::env(ECO_LIST) $hold_list
set ::env(ECO_HOLD_MARGIN) 0.0
exec openroad -exit -no_init -threads [ord::thread_count] [file dirname [info script]]/eco_hold_list.tcl >@ stdout 2>@ stderr
set file [open $hold_list.wns]
set hold_out [string trim [read $file]]
close $file
# The timer names cells without the database's escapes
set new_names [lmap inst [concat $new_insts $changed_registers] {string map {\\ {}} [$inst getName]}]
set hold_misses 0
set hold_new_misses 0
set file [open $hold_list]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} continue
  incr hold_misses
  set pin [lindex [split $line " "] 0]
  set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
  if {$inst in $new_names} {
    incr hold_new_misses
  }
}
close $file
set hold_in -
if {![catch {open $base_build/reports/5_eco_check.rpt} file]} {
  regexp -line {^hold WNS fast \(ps\)\s+\S+\s+(\S+)} [read $file] -> hold_in
  close $file
}

# Setup at the slow corner on the same extraction, and the paths into the
# changed and new registers
set setup_out [slow_setup $build/$output_stage.spef]
report_stage_timing $build/reports/$output_stage
set data_pins [lmap inst [concat $new_registers $changed_registers] {get_full_name [get_pins [$inst getName]/D]}]
report_checks -path_delay max -to [get_pins $data_pins] -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $build/reports/${output_stage}_changed.setup.rpt
set changed_worst 1e30
foreach pin $data_pins {
  set changed_worst [expr {min($changed_worst, [get_property [get_pins $pin] slack_max])}]
}

set summary [open $build/reports/${output_stage}_check.rpt w]
puts $summary [format "%-36s %10s %10s" figure input output]
puts $summary [format "%-36s %10.1f %10.1f" "setup WNS slow (ps)" $setup_in $setup_out]
puts $summary [format "%-36s %10s %10.1f" "setup WNS slow, changed registers (ps)" - $changed_worst]
puts $summary [format "%-36s %10s %10.1f" "hold WNS fast (ps)" $hold_in $hold_out]
puts $summary [format "%-36s %10s %10d" "hold misses fast" - $hold_misses]
puts $summary [format "%-36s %10s %10d" "hold misses fast, new cells" - $hold_new_misses]
puts $summary [format "%-36s %10s %10d" "new registers" - [llength $new_registers]]
puts $summary [format "%-36s %10s %10d" "changed registers" - [llength $changed_registers]]
puts $summary [format "%-36s %10s %10d" "cone cells" - [llength $cells]]
puts $summary [format "%-36s %10s %10d" "nets rerouted" - [dict size $touched]]
foreach k $chains {
  puts $summary [format "%-36s %10d %10d" "chain $k flops" [lindex $lengths_before $k] [lindex $lengths_after $k]]
}
puts $summary [format "%-36s %10s %10d" "router markers" - $markers]
close $summary
puts [exec cat $build/reports/${output_stage}_check.rpt]

# The stage fails on router markers or a setup miss, and leaves hold to
# the hold ECO
if {$markers || $setup_out < 0.0} {
  file rename -force $build/$output_stage.odb $build/$output_stage.rejected.odb
  error "eco function: $markers router markers, setup WNS $setup_out ps"
}
