# ctt_chan ECO on the routed partition: slew repair on extracted parasitics and
# delay cells ahead of the endpoints that the fast corner's hold list names,
# then rerouting of the changed nets only
set lib_corners slow
source [file dirname [info script]]/settings.tcl

load_stage $build/5_route.odb $sdc_func
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

read_spef $build/5_route.spef

# Places and masters before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

set clock_register_buffer BUFx12_ASAP7_75t_L

# Slews and loads, with a margin under the limits that extraction confirms
repair_design -slew_margin 15 -cap_margin 15

# Hold: one delay cell of about 10 ps at the fast corner per 8 ps missed,
# where the endpoint's setup slack at the slow corner covers three times that
set hold_cell BUFx2_ASAP7_75t_R
set added 0
set hold_list [open $build/5_eco_hold.txt]
foreach line [split [string trim [read $hold_list]] "\n"] {
  if {$line eq ""} continue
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
    set buffer eco_hold_[incr added]
    insert_buffer -buffer_cell $hold_cell -net $net -load_pins $pin \
      -buffer_name $buffer -net_name ${buffer}_net
  }
  puts [format "hold: %s, %.1f ps short, %d delay cells, setup slack %.1f ps" $name $shortfall $stages $setup]
}
close $hold_list

# The last balancing stage of clk_root drives registers across the whole
# partition, and its RVT BUFx4 gave them 84 ps of clock slew at TT
foreach inst [$block getInsts] {
  if {![string match clock_balance_clk_root_* [$inst getName]]} continue
  set drives_registers 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match clock_balance_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      set drives_registers 0
    }
  }
  if {$drives_registers} {
    replace_cell [get_cells [$inst getName]] $clock_register_buffer
    puts "eco: [$inst getName] to $clock_register_buffer"
  }
}

# Only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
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
# So do the nets that the router left a marker on
set markers [open $build/reports/5_route_drc.rpt]
foreach {-> name} [regexp -all -inline {net:(\S+)} [read $markers]] {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
close $markers
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route \
  -output_drc $build/reports/5_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 0
check_antennas -report_file $build/reports/5_eco_antenna.rpt

global_connect
save_stage $build/5_eco.odb
