# ctt_chan global placement, timing and routability driven
source [file dirname [info script]]/settings.tcl

load_stage $build/2_pdn.odb $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_placement \
  -density $place_density \
  -pad_left $place_padding \
  -pad_right $place_padding \
  -timing_driven \
  -routability_driven

# Output registers at their pins
# treq_phase leaves 121 ps of the clk_root period for clock-to-output, buffer
# and wire, so its register, the gates of its own toggle and the cells that
# drive the port alone (an inverter and the buffers that placement put on the
# way) are moved next to the pin, and the buffers taken out. Detailed
# placement legalizes them later.
set block [ord::get_db_block]
set bterm [$block findBTerm treq_phase]
set pin_box [[lindex [$bterm getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {[$pin_box yMin] < [$core yMin] ? [$core yMin] : [$core yMax] - [dbu 0.27]}]
set net [$bterm getNet]
set buffers {}
while {$net ne "NULL"} {
  set driver ""
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend others [$iterm getInst]
    }
  }
  if {$driver eq ""} break
  set master [[$driver getMaster] getName]
  if {[string match SDFH* $master]} {
    $driver setLocation $x $y
    set next_state [[$driver findITerm D] getNet]
    foreach gate $others {
      foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq $next_state} {
          $gate setLocation $x $y
        }
      }
    }
    break
  }
  if {[llength $others] + [llength [$net getBTerms]] > 1} break
  $driver setLocation $x $y
  if {[string match BUF* $master]} {
    lappend buffers [$driver getName]
  } elseif {![string match INV* $master]} {
    break
  }
  set net "NULL"
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
    }
  }
}

# The buffers are bypassed in the database: remove_buffers right after timing
# driven placement took every buffer of the design instead of these.
foreach name $buffers {
  set buffer [$block findInst $name]
  set in_net ""
  set out_net ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { set in_net [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
  }
  odb::dbInst_destroy $buffer
  foreach iterm [$out_net getITerms] {
    $iterm disconnect
    $iterm connect $in_net
  }
  foreach port [$out_net getBTerms] {
    $port disconnect
    $port connect $in_net
  }
  odb::dbNet_destroy $out_net
}

global_connect
save_stage $build/3_gpl.odb
