# ctt_chan ECO on the routed partition: slew repair on extracted parasitics,
# clock gate enables moved to their ports' first buffers, and delay cells
# ahead of the endpoints that the fast corner's hold list names, then
# rerouting of the changed nets only
set lib_corners slow
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/eco_route.tcl

# Clock gate enables from a port's first buffer (kept in this script, since
# the stage's signature covers its own script).
#
# repair_design hangs the many loads of an input port on a tree of buffers,
# and the cone of a clock gate's enable can land at the far end of it. The
# enable is timed against the gate's clock pin, which sits ahead of the tree
# that the port budget counts from, so each buffer stage there comes off the
# tightest budget of the partition (cpl_valid into u_core_gate: three stages,
# -16 ps at SS after the tree, +85 ps with the cone on the first buffer).
# This moves every load pin of a gate's enable cone that hangs on such a tree
# to the net of the port's first buffer, and returns the nets it changed.

# The net that the first buffer after an input port drives, found by walking
# up from NET through buffers; empty where the net is not on such a chain
proc port_first_buffer_net {net} {
  for {set steps 0} {$steps < 16} {incr steps} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL"} {
      return ""
    }
    if {[net_driver $input_net] eq "NULL"} {
      foreach bterm [$input_net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return $net
        }
      }
      return ""
    }
    set net $input_net
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc gate_enables_from_first_buffer {{depth 4}} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set frontier [list [$inst findITerm ENA]]
    for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
      set next {}
      foreach iterm $frontier {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        set master [[$driver_inst getMaster] getName]
        if {[string match BUF* $master]} {
          set first [port_first_buffer_net $net]
          if {$first ne "" && $first ne $net} {
            puts "gate enable: [$inst getName] cone pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$net getName] to [$first getName]"
            dict set changed [$net getName] $net
            dict set changed [$first getName] $first
            $iterm disconnect
            $iterm connect $first
          }
          continue
        }
        # The cone ends at registers and memories
        if {[$driver_inst findITerm CLK] ne "NULL" || [[$driver_inst getMaster] isBlock]} continue
        foreach input [$driver_inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
      set frontier $next
    }
  }
  return [dict values $changed]
}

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

# Clock gate enables on the first buffer of their ports
set gate_enable_nets [gate_enables_from_first_buffer]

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
# So do the nets that a gate enable's cone moved between
foreach net $gate_enable_nets {
  dict set touched [$net getName] $net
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
eco_detailed_route $build/reports/5_eco_drc.rpt
check_antennas -report_file $build/reports/5_eco_antenna.rpt

global_connect
save_stage $build/5_eco.odb
