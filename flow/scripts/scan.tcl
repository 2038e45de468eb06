# Scan for ASAP7 by odb: swap flops for scan flops, then stitch chains by location.
# The kit's scan flop SDFHx* has QN only, like the DFFHQNx* that synthesis maps
# to, so a swap keeps D, CLK and QN, and every chain inverts at each stage.

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Swap every DFFHQNx* for the SDFHx* of the same drive and threshold, with its
# scan enable on the port. Clock gates get their test enable from test_mode.
proc swap_scan_flops {scan_enable test_enable} {
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]
  set test_net [port_net $test_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9]_ASAP7_75t_[RL])$} [[$inst getMaster] getName] -> twin]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    $inst rename "${name}_unscanned"
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFH$twin] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    incr swapped
  }

  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $test_net} {
      $pin disconnect
      $pin connect $test_net
      incr gates
    }
  }
  puts "scan: $swapped flops swapped, $gates clock gates tied to $test_enable"
  return $swapped
}

# The clock domain of a flop: the port or the instance that drives its clock
# net, remembered for each net
proc clock_source {inst} {
  global clock_sources
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  set key [$net getName]
  if {[info exists clock_sources($key)]} {
    return $clock_sources($key)
  }
  foreach bterm [$net getBTerms] {
    return [set clock_sources($key) [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [set clock_sources($key) [[$iterm getInst] getName]]
    }
  }
  error "no driver on the clock of [$inst getName]"
}

# Flops that the QN of a flop reaches directly or through one inverter or buffer
proc flops_fed_by {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} continue
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_scan_flop $load] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      } elseif {[regexp {^(INV|BUF)} [[$load getMaster] getName]] && [llength $seen] < 3} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Flops in a snake through horizontal bands, west to east and back, from the
# north edge down or from the south edge up
proc snake_order {flops band downward} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$downward ? -$row : $row}] $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc place_between {inst first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  $inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  $inst setPlacementStatus PLACED
}

# Stitch the scan flops into chains, ordered by clock domain and then by place,
# cut into equal parts. The first stage of a synchronizer is kept right before
# its second stage and never ends a chain. A negative-level latch on the
# launching clock holds the data for half a cycle where a chain crosses from
# one clock subtree to another. Each chain output is gated by test_mode.
proc stitch_chains {scan_in_ports scan_out_ports test_enable domain_order band} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set test_net [port_net $test_enable]

  # Flops by clock domain
  set domains {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict lappend domains [clock_source $inst] $inst
    }
  }
  set sources [dict keys $domains]
  set ordered_sources {}
  foreach pattern $domain_order {
    foreach source [lsort $sources] {
      if {[string match $pattern $source] && [lsearch -exact $ordered_sources $source] < 0} {
        lappend ordered_sources $source
      }
    }
  }
  foreach source [lsort $sources] {
    if {[lsearch -exact $ordered_sources $source] < 0} {
      lappend ordered_sources $source
    }
  }

  # Synchronizer pairs: each first stage is followed by its second stage
  set second_of {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [string match *first_stage* [$inst getName]]} {
      set next [flops_fed_by $inst]
      if {[llength $next] != 1} {
        error "synchronizer stage [$inst getName] feeds [llength $next] flops"
      }
      dict set second_of [lindex $next 0] $inst
    }
  }

  # The first domain starts at the north edge by the scan pins, and each next
  # one starts where the last ended, so a crossing is a short wire
  set sequence {}
  set downward 1
  foreach source $ordered_sources {
    foreach inst [snake_order [dict get $domains $source] $band $downward] {
      if {[string match *first_stage* [$inst getName]]} continue
      if {[dict exists $second_of $inst]} {
        lappend sequence [dict get $second_of $inst]
      }
      lappend sequence $inst
    }
    set downward [expr {!$downward}]
  }

  # Equal cuts, moved on by one where a cut would end a chain on a first stage
  set chains [llength $scan_in_ports]
  set total [llength $sequence]
  set start 0
  set chain_lists {}
  for {set k 0} {$k < $chains} {incr k} {
    set end [expr {$k == $chains - 1 ? $total : ($total * ($k + 1)) / $chains}]
    while {$end < $total && [string match *first_stage* [[lindex $sequence [expr {$end - 1}]] getName]]} {
      incr end
    }
    lappend chain_lists [lrange $sequence $start [expr {$end - 1}]]
    set start $end
  }

  set latches 0
  set and_master [$db findMaster AND2x2_ASAP7_75t_R]
  set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
  for {set k 0} {$k < $chains} {incr k} {
    set chain [lindex $chain_lists $k]
    set previous_net [port_net [lindex $scan_in_ports $k]]
    set previous ""
    set position 0
    foreach inst $chain {
      if {$previous ne "" && [clock_source $previous] ne [clock_source $inst]} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${k}_$position"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set previous_net [new_net "scan_lockup_${k}_${position}_q"]
        [$latch findITerm Q] connect $previous_net
        place_between $latch $previous $inst
        incr latches
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [new_net "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous_net
      }
      set previous $inst
      incr position
    }

    # Chain output, held low in functional mode
    set out_port [lindex $scan_out_ports $k]
    set bterm [$block findBTerm $out_port]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
      $bterm disconnect
    }
    set out_net [odb::dbNet_create $block "${out_port}_gated"]
    $bterm connect $out_net
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$k"]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $test_net
    [$gate findITerm Y] connect $out_net
    place_between $gate $previous $previous
    puts "scan: chain $k has [llength $chain] flops, from [[lindex $chain 0] getName] to [$previous getName]"
  }

  # Tie cells left without loads by the old scan outputs
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          odb::dbInst_destroy $inst
          if {$net ne "NULL"} {
            odb::dbNet_destroy $net
          }
        }
        break
      }
    }
  }
  puts "scan: $chains chains, $total flops, $latches lockup latches"
}
