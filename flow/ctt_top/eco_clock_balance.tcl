# ctt_top clock balance across the hierarchy, for the top's ECO: functional
# mode at the slow corner, the top's netlist and SPEF of an ECO stage with the
# routed partition's netlist and SPEF in each of its four places, timed as
# the block's clock report does (scripts/timing_session.tcl).
# sta -no_init -exit with LEVEL=flat, MODE=func, CORNER=SS, CHAN_OUT,
# TOP_OUT, OUT, FLOW_HOME, BALANCE_LIST and BALANCE_REPORT in the
# environment; BALANCE_CHOOSE=0 reports the figures and chooses nothing.
#
# Each clock's skew across the block is the latest arrival at one level (the
# top, or one partition) against the earliest at another, less the spread of
# the clock root that both paths share. A partition's clock registers spread
# over about 100 ps between their early and late arrivals, so the block stays
# under its 100 ps only when the four partitions and the top's clk_half tree
# start within a few picoseconds of each other. After routing, the four
# partitions' clk_root pins came out up to 13 ps apart and the top's clk_half
# registers 10 ps early (the release run's layouts).
#
# The trunk to the partitions (clock_branch_west and _east, clock_leaf0 to 3)
# and the delay chain ahead of the top's clk_half gate (clock_delay_gate_*)
# are the places to trim. Each of their cells can take the other threshold
# voltage of the same size, which has the same footprint and needs no
# routing, and a trunk buffer a smaller size on the same sites, whose nets
# the ECO then reroutes. The delay that each swap
# adds is read here at the pins below it (the partitions' gate inputs, the
# top gate's input), every combination is judged on the measured arrivals
# plus those deltas, and among those within 1 ps of the lowest worst block
# skew, the one with the fewest swaps and then the least movement wins: every
# picosecond that a partition's clock moves moves its ports' hold and setup
# against the top's and the chip's registers.

set session_key eco_clock_balance
source [file dirname [info script]]/../../scripts/timing_session.tcl

set list_file $::env(BALANCE_LIST)
set report_file $::env(BALANCE_REPORT)
set choose [expr {![info exists ::env(BALANCE_CHOOSE)] || $::env(BALANCE_CHOOSE) ne "0"}]

proc level_of {name} {
  if {[regexp {^(u_chan[0-9])/} $name -> partition]} {
    return $partition
  }
  return top
}

# Early and late arrival of each register's clock pin, by level and clock
sta::worst_slack_cmd max
set early [dict create]
set late [dict create]
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set level [level_of [get_full_name $pin]]
  foreach side {min max} {
    foreach arrival [clock_arrivals $pin $side] {
      lassign $arrival clock time
      set clock [regsub {^u_chan[0-9]/} $clock ""]
      set key [list $level $clock]
      if {$side eq "min"} {
        if {![dict exists $early $key] || $time < [dict get $early $key]} {
          dict set early $key $time
        }
        dict incr sinks $key
      } else {
        if {![dict exists $late $key] || $time > [dict get $late $key]} {
          dict set late $key $time
        }
      }
    }
  }
}
if {[dict size $early] == 0} {
  error "eco clock balance: no register clock arrivals"
}

# The clock root that every level shares: its late less its early arrival
set root_pin [get_pins clock_root/Y]
set root_early [lindex [lsort -real [lmap a [clock_arrivals $root_pin min] {lindex $a 1}]] 0]
set root_late [lindex [lsort -real [lmap a [clock_arrivals $root_pin max] {lindex $a 1}]] end]
set credit [expr {$root_late - $root_early}]

set levels {top u_chan0 u_chan1 u_chan2 u_chan3}
set clocks [lsort -unique [lmap key [dict keys $early] {lindex $key 1}]]

# Worst skew of each clock between two levels, with each level's arrivals
# moved by its early and late shift
proc block_skews {shifts} {
  global early late credit clocks levels
  set skews [dict create]
  foreach clock $clocks {
    set worst -1e9
    foreach a $levels {
      if {![dict exists $late [list $a $clock]]} continue
      set la [expr {[dict get $late [list $a $clock]] + [lindex [dict get $shifts $a $clock] 1]}]
      foreach b $levels {
        if {$a eq $b || ![dict exists $early [list $b $clock]]} continue
        set eb [expr {[dict get $early [list $b $clock]] + [lindex [dict get $shifts $b $clock] 0]}]
        set worst [expr {max($worst, $la - $eb - $credit)}]
      }
    }
    dict set skews $clock $worst
  }
  return $skews
}

proc no_shifts {} {
  global levels clocks
  set shifts [dict create]
  foreach level $levels {
    foreach clock $clocks {
      dict set shifts $level $clock {0.0 0.0}
    }
  }
  return $shifts
}

set report [open $report_file w]
puts $report "Clock arrivals across the block, func SS, in ps from the clk_root pin; credit of the shared root $credit ps"
puts $report [format "%-8s %-9s %6s %9s %9s" level clock sinks earliest latest]
foreach key [lsort [dict keys $early]] {
  lassign $key level clock
  puts $report [format "%-8s %-9s %6d %9.1f %9.1f" $level $clock [dict get $sinks $key] [dict get $early $key] [dict get $late $key]]
}
set base [block_skews [no_shifts]]
puts $report "block skew, between levels: [dict map {c s} $base {format %.1f $s}]"

set chosen {}
if {$choose} {
  # Candidate swaps: each cell, its other threshold voltages of the same size
  set gate [get_cells u_clock.u_half_gate.u_icg]
  set elements [dict create]
  foreach name {clock_branch_west clock_branch_east clock_leaf0 clock_leaf1 clock_leaf2 clock_leaf3} {
    dict set elements $name trunk
  }
  # Two cells of the chain: the others would only repeat their steps
  foreach name [lrange [lsort [lmap cell [get_cells -quiet clock_delay_gate_*] {get_full_name $cell}]] 0 1] {
    dict set elements $name chain
  }

  # Pins that show each level's shift: the partitions' clk_half gate input
  # (clk_root, which their every clock follows) and the top gate's input.
  # They carry clk_root: the timer keeps a generated clock's source latency
  # from its first update, so a swap ahead of a gate shows only at its input.
  set probes [dict create]
  foreach partition {u_chan0 u_chan1 u_chan2 u_chan3} {
    dict set probes $partition [get_pins $partition/u_clock_ctrl.u_half_gate.u_icg/CLK]
  }
  proc probe_times {probes} {
    sta::worst_slack_cmd max
    set times [dict create]
    dict for {level pin} $probes {
      set e [lindex [lsort -real [lmap a [clock_arrivals $pin min] {lindex $a 1}]] 0]
      set l [lindex [lsort -real [lmap a [clock_arrivals $pin max] {lindex $a 1}]] end]
      dict set times $level [list $e $l]
    }
    return $times
  }
  dict set probes top_chain [get_pins [get_full_name $gate]/CLK]
  set probe_base [probe_times $probes]

  # Each element's options: its master's other threshold voltage of the
  # flow's two (the top's database holds no SLVT cells), and for the trunk's
  # buffers the smaller sizes in the same voltage. A smaller cell stands on
  # the same sites; its nets are rerouted. An option that leaves more than
  # max_slew_rise ps of slew at the cell's loads over what its present cell
  # leaves is not taken (the trunk's branches leave about 110 ps at SS, its
  # leaves about 50 ps at the partitions' first buffers).
  set max_slew_rise 10.0
  # The leaf pins that a net drives, through a partition's port to the net
  # of the same name inside it
  proc leaf_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      if {[get_property [get_cells -of_objects $pin] is_hierarchical]} {
        set inner [get_nets -quiet [get_full_name $pin]]
        if {$inner eq ""} {
          error "eco clock balance: no net inside [get_full_name $pin]"
        }
        lappend loads {*}[leaf_loads $inner]
      } else {
        lappend loads $pin
      }
    }
    return $loads
  }
  proc load_slew {cell} {
    set worst 0.0
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [leaf_loads [get_nets -of_objects $output]]
    if {![llength $loads]} {
      error "eco clock balance: [get_full_name $cell] drives no leaf pin"
    }
    foreach pin $loads {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
  }
  set options [dict create]
  set slews [dict create]
  set refused {}
  dict for {name kind} $elements {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set own_lib [get_lib_cells */$master]
    dict set options $name [list [list $master {}]]
    set own_slew [load_slew $cell]
    dict set slews $name $master $own_slew
    set others {}
    foreach vt {R L} {
      lappend others [regsub {_(R|L)$} $master _$vt]
    }
    if {$kind eq "trunk"} {
      foreach size {BUFx12f BUFx10 BUFx8} {
        lappend others [regsub {^BUFx[0-9]+f?} $master $size]
      }
    }
    foreach other [lsort -unique $others] {
      if {$other eq $master} continue
      set lib_cell [get_lib_cells -quiet */$other]
      if {$lib_cell eq ""} continue
      replace_cell $cell [lindex $lib_cell 0]
      set times [probe_times $probes]
      set slew [load_slew $cell]
      replace_cell $cell [lindex $own_lib 0]
      dict set slews $name $other $slew
      if {$slew > $own_slew + $max_slew_rise} {
        lappend refused [format "  %s -> %s: slew at its loads %.1f ps against %.1f ps now" $name $other $slew $own_slew]
        continue
      }
      # The probes that show this kind of element: a trunk cell moves the
      # partitions below it, a chain cell the top gate's input
      set moves [dict create]
      dict for {level el} $times {
        if {($kind eq "trunk" && ![string match u_chan* $level]) || ($kind eq "chain" && $level ne "top_chain")} continue
        lassign $el e l
        lassign [dict get $probe_base $level] e0 l0
        dict set moves $level [list [expr {$e - $e0}] [expr {$l - $l0}]]
      }
      dict lappend options $name [list $other $moves]
    }
  }

  # Shifts of each level from one choice per element
  proc shifts_of {combination} {
    global clocks
    set shifts [no_shifts]
    foreach moves $combination {
      if {$moves eq ""} continue
      dict for {probe el} $moves {
        lassign $el de dl
        if {abs($de) < 0.05 && abs($dl) < 0.05} continue
        if {$probe eq "top_chain"} {
          set targets [list [list top clk_half]]
        } else {
          set targets [lmap clock $clocks {list $probe $clock}]
        }
        foreach target $targets {
          lassign $target level clock
          if {![dict exists $shifts $level $clock]} continue
          lassign [dict get $shifts $level $clock] se sl
          dict set shifts $level $clock [list [expr {$se + $de}] [expr {$sl + $dl}]]
        }
      }
    }
    return $shifts
  }

  # Every combination: odometer over the elements' options
  set names [dict keys $options]
  set counts [lmap name $names {llength [dict get $options $name]}]
  set index [lrepeat [llength $names] 0]
  set results {}
  while 1 {
    set combination {}
    set swaps 0
    set picks {}
    foreach name $names i $index {
      set option [lindex [dict get $options $name] $i]
      if {$i > 0} {
        incr swaps
        lappend picks $name [lindex $option 0]
        lappend combination [lindex $option 1]
      }
    }
    set shifts [shifts_of $combination]
    set skews [block_skews $shifts]
    set worst [tcl::mathfunc::max {*}[dict values $skews]]
    set movement 0.0
    dict for {level by_clock} $shifts {
      dict for {clock el} $by_clock {
        set movement [expr {$movement + abs([lindex $el 1])}]
      }
    }
    lappend results [list $worst $swaps $movement $picks $skews]
    # Next
    set k 0
    while {$k < [llength $index]} {
      lset index $k [expr {[lindex $index $k] + 1}]
      if {[lindex $index $k] < [lindex $counts $k]} break
      lset index $k 0
      incr k
    }
    if {$k == [llength $index]} break
  }
  set best [tcl::mathfunc::min {*}[lmap r $results {lindex $r 0}]]
  set near {}
  foreach result $results {
    if {[lindex $result 0] <= $best + 1.0} {
      lappend near $result
    }
  }
  set near [lsort -real -index 2 $near]
  set near [lsort -integer -index 1 $near]
  set pick [lindex $near 0]
  lassign $pick picked swaps movement picks skews
  set base_worst [tcl::mathfunc::max {*}[dict values $base]]
  if {$picked < $base_worst - 0.5} {
    set chosen $picks
  }
  puts $report "swap options, shifts at the probes (early/late ps):"
  dict for {name opts} $options {
    puts $report [format "  %s, now %s: slew at its loads %.1f ps" $name [lindex $opts 0 0] [dict get $slews $name [lindex $opts 0 0]]]
    foreach option [lrange $opts 1 end] {
      lassign $option master moves
      set text {}
      dict for {probe el} $moves {
        if {abs([lindex $el 1]) >= 0.05} {
          lappend text [format "%s %+.1f/%+.1f" $probe {*}$el]
        }
      }
      puts $report [format "  %s -> %s: %s; slew at its loads %.1f ps" $name $master [join $text {, }] [dict get $slews $name $master]]
    }
  }
  if {[llength $refused]} {
    puts $report "options not taken:\n[join $refused \n]"
  }
  puts $report [format "combinations judged: %d; lowest worst block skew %.1f ps, chosen %.1f ps (%d swaps), %.1f ps now" \
    [llength $results] $best $picked $swaps $base_worst]
  puts $report "predicted block skew: [dict map {c s} $skews {format %.1f $s}]"
  puts $report "chosen swaps: [expr {[llength $chosen] ? $chosen : {none}}]"
}
close $report

set file [open $list_file.skew w]
puts $file [format "%.1f" [tcl::mathfunc::max {*}[dict values $base]]]
close $file

set file [open $list_file.tmp w]
foreach {name master} $chosen {
  puts $file "$name $master"
}
close $file
file rename -force $list_file.tmp $list_file
puts [exec cat $report_file]
