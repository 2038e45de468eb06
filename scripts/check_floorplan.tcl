# Floorplan and scan rules on a placed ctt_chan (FLOORPLAN_DB or FLOORPLAN_DEF)
source [file dirname [info script]]/../flow/ctt_chan/settings.tcl

set failures 0
proc verdict {name problems} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $name"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
    if {[llength $problems] > 10} {
      puts "  ... and [expr {[llength $problems] - 10}] more"
    }
  } else {
    puts "PASS $name"
  }
}

if {[info exists ::env(FLOORPLAN_DEF)]} {
  read_def $::env(FLOORPLAN_DEF)
} else {
  read_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/3_scan.odb"}]
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set tolerance [dbu 0.06]

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Utilization: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_of $inst]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$used / $core_area}]
set problems {}
if {abs($utilization - $core_utilization) > 0.02} {
  lappend problems [format "utilization %.1f%%, target %.0f%% +/- 2" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
puts [format "utilization %.1f%% of a %.2f x %.2f um core" [expr {100 * $utilization}] [microns [$core dx]] [microns [$core dy]]]
verdict "utilization" $problems

# Memories: banks in the south corners, the wheel one halo above bank A, pins facing the matcher
set banks {}
set wheels {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks $inst }
    fakeregfile_128x64 { lappend wheels $inst }
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set east 0
  set west 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {$x > $middle} { incr east } else { incr west }
  }
  return [expr {$east > $west ? "east" : "west"}]
}

set problems {}
if {[llength $banks] != 2 || [llength $wheels] != 1} {
  lappend problems "[llength $banks] record banks and [llength $wheels] wheel RAMs"
} else {
  lassign $banks bank_a bank_b
  set wheel [lindex $wheels 0]
  set a [$bank_a getBBox]
  set b [$bank_b getBBox]
  set w [$wheel getBBox]
  if {[$bank_a getOrient] ne "MY" || [pin_side $bank_a] ne "east"} {
    lappend problems "bank A [$bank_a getName] is [$bank_a getOrient] with pins [pin_side $bank_a], not MY facing east"
  }
  if {[$bank_b getOrient] ne "R0" || [pin_side $bank_b] ne "west"} {
    lappend problems "bank B [$bank_b getName] is [$bank_b getOrient] with pins [pin_side $bank_b], not R0 facing west"
  }
  if {[$wheel getOrient] ne "MY" || [pin_side $wheel] ne "east"} {
    lappend problems "wheel [$wheel getName] is [$wheel getOrient] with pins [pin_side $wheel], not MY facing east"
  }
  if {abs([$a xMin] - [$core xMin]) > $tolerance || abs([$a yMin] - [$core yMin]) > $tolerance} {
    lappend problems "bank A is not in the south-west corner of the core"
  }
  if {abs([$b xMax] - [$core xMax]) > [dbu 0.054] || abs([$b yMin] - [$core yMin]) > $tolerance} {
    lappend problems "bank B is not in the south-east corner of the core"
  }
  if {abs([$w xMin] - [$core xMin]) > $tolerance || abs([$w yMin] - [$a yMax] - [dbu $macro_halo]) > $tolerance} {
    lappend problems "the wheel does not stand one halo above bank A"
  }
}
verdict "memory places and orientation" $problems

# Keep-outs: no row within a memory's halo, and a partial blockage along its pin edge
set problems {}
set halo [dbu $macro_halo]
foreach inst [concat $banks $wheels] {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < [$box xMax] + $halo - $tolerance && [$box xMin] - $halo + $tolerance < [$r xMax] &&
        [$r yMin] < [$box yMax] + $halo - $tolerance && [$box yMin] - $halo + $tolerance < [$r yMax]} {
      lappend problems "row [$row getName] lies in the halo of [$inst getName]"
      break
    }
  }
  set edge [expr {[pin_side $inst] eq "east" ? [$box xMax] + $halo : [$box xMin] - $halo}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set k [$blockage getBBox]
    if {abs([$blockage getMaxDensity] - $pin_keepout_density) > 0.5} continue
    if {([pin_side $inst] eq "east" && abs([$k xMin] - $edge) <= $tolerance) ||
        ([pin_side $inst] eq "west" && abs([$k xMax] - $edge) <= $tolerance)} {
      if {[$k yMin] <= [$box yMin] + $tolerance && [$k yMax] >= [$box yMax] - $tolerance} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    lappend problems "no $pin_keepout_density% keep-out along the pin edge of [$inst getName]"
  }
}
verdict "keep-outs" $problems

# Pins: host ports on the south edge between the banks, the rest on the north
# edge, clk_root in the middle, signals and supplies on M5 at most
set problems {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M5"} {
          lappend problems "supply pin $name on $layer"
        }
        continue
      }
      if {$layer ne "M5"} {
        lappend problems "$name on $layer"
      }
      if {[regexp {^(cpl_|ctx_|treq_|host_rst_n)} $name]} {
        if {[$box yMin] > [$die yMin] + $tolerance} {
          lappend problems "$name is not on the south edge"
        } elseif {[llength $banks] == 2 && ($x < [[[lindex $banks 0] getBBox] xMax] || $x > [[[lindex $banks 1] getBBox] xMin])} {
          lappend problems "$name is not between the banks"
        }
      } elseif {[$box yMax] < [$die yMax] - $tolerance} {
        lappend problems "$name is not on the north edge"
      }
      if {$name eq "clk_root" && abs($x - $middle) > [dbu $pin_pitch]} {
        lappend problems "clk_root is [format %.2f [microns [expr {$x - $middle}]]] um from the middle of the north edge"
      }
    }
  }
}
verdict "pin sides and layers" $problems

# Routing layers of the flow
set problems {}
set top_limit M5
set limits [open $project_root/signoff/ctt_chan.limits.toml]
if {[regexp {top_layer\s*=\s*"(M[0-9])"} [read $limits] -> found]} {
  set top_limit $found
}
close $limits
foreach {what range} [list signal $signal_layers clock $clock_layers] {
  set top [lindex [split $range -] end]
  if {[string range $top 1 end] > [string range $top_limit 1 end]} {
    lappend problems "$what routing reaches $top, above $top_limit"
  }
}
verdict "routing layers" $problems

# Scan chains, traced from scan_in through buffers to scan_out
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc scan_load {net} {
  foreach load [loads_through_buffers $net] {
    if {[string match *BTerm* $load]} continue
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D") ||
        ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
      return $inst
    }
  }
  return ""
}

proc clock_net_source {inst} {
  global clock_sources
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {![info exists clock_sources($key)]} {
    set clock_sources($key) ""
    foreach bterm [$net getBTerms] {
      set clock_sources($key) [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set clock_sources($key) [[$iterm getInst] getName]
        break
      }
    }
  }
  return $clock_sources($key)
}

set problems {}
set on_chain {}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains != $scan_chains} {
  lappend problems "$chains scan inputs, not $scan_chains"
}
for {set k 0} {$k < $chains} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set last ""
  set latch_since_last 0
  set length 0
  while {1} {
    set inst [scan_load $net]
    if {$inst eq ""} {
      lappend problems "chain $k breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match scan_out_gate_* [$inst getName]]} {
      set out [[$inst findITerm Y] getNet]
      set reaches [lsearch -glob -inline [lmap b [loads_through_buffers $out] {expr {[string match *BTerm* $b] ? [$b getName] : ""}}] "scan_out*"]
      if {$reaches ne "scan_out\[$k\]"} {
        lappend problems "chain $k ends on $reaches, not scan_out\[$k\]"
      }
      if {[string match *first_stage* [$last getName]]} {
        lappend problems "chain $k ends on a synchronizer's first stage, [$last getName]"
      }
      break
    }
    if {[string match DLL* $master]} {
      set latch_since_last 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[dict exists $on_chain $inst]} {
      lappend problems "chain $k loops at [$inst getName]"
      break
    }
    if {$last ne "" && [clock_net_source $last] ne [clock_net_source $inst] && !$latch_since_last} {
      lappend problems "chain $k crosses from [clock_net_source $last] to [clock_net_source $inst] without a lockup latch"
    }
    dict set on_chain $inst $k
    set last $inst
    set latch_since_last 0
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  puts "chain $k: $length flops"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != [dict size $on_chain]} {
  lappend problems "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops are on no chain"
}
if {$scan_flops == 0} {
  lappend problems "no scan flops"
}
verdict "scan chains" $problems

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
