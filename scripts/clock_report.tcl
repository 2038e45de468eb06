# Clock insertion, skew and the clock arrivals at every register pair that
# crosses between clocks or levels, for one mode at one corner:
# sta -no_init -exit scripts/clock_report.tcl with LEVEL, MODE, CORNER,
# CHAN_OUT, TOP_OUT, OUT and FLOW_HOME in the environment

set session_key clock_report
source [file dirname [info script]]/timing_session.tcl

proc limit {name default} {
  return [expr {[info exists ::env($name)] ? double($::env($name)) : $default}]
}
set insertion_limits [dict create \
  clk_core [limit INSERTION_CORE 595] \
  clk_half [limit INSERTION_DIVIDED 715] \
  clk_qtr [limit INSERTION_DIVIDED 715]]
set partition_skew_limit [limit SKEW_PARTITION 80]
set block_skew_limit [limit SKEW_BLOCK 100]
set crossing_limit [limit SKEW_CROSSING 100]
set listed_pairs [expr {[info exists ::env(LISTED_PAIRS)] ? $::env(LISTED_PAIRS) : 40}]

set started [clock seconds]
proc progress {text} {
  global started
  puts "[expr {[clock seconds] - $started}] s: $text"
}
sta::worst_slack_cmd max
progress "timed"

# A clock gate is no sink, since its output is a clock itself
proc is_gate {pin} {
  set gate 0
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" combinational} && [sta::is_clock [$edge to_pin]]} {
      set gate 1
    }
  }
  $edges finish
  return $gate
}

proc level_of {name} {
  global level
  if {$level eq "chan"} {
    return ctt_chan
  }
  if {[regexp {^(u_chan\d+)/} $name -> partition]} {
    return $partition
  }
  return top
}

# Clock of the partition without the instance (u_chan0/clk_core is clk_core)
proc kind_of {clock} {
  return [lindex [split $clock /] end]
}

# Pins of the clock paths by name
set root_pin [sta::get_port_pin [get_ports clk_root]]
set node_objects [dict create [get_full_name $root_pin] $root_pin]
proc named_nodes {pins} {
  global node_objects
  set names {}
  foreach pin $pins {
    set name [get_full_name $pin]
    dict set node_objects $name $pin
    lappend names $name
  }
  return $names
}

# Clock sinks
# Every register and memory clock pin, with its clock, its early and late
# arrival, and its clock path from the level's clk_root pin
set sinks [dict create]
set gates 0
set spares 0
set unread {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[is_gate $pin]} {
    incr gates
    continue
  }
  # A spare flop's clock pin is on a tie cell, so it has no clock by design
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    incr spares
    continue
  }
  set early [clock_arrivals $pin min]
  set late [clock_arrivals $pin max]
  set clocks [lsort -unique [concat [lmap arrival $early {lindex $arrival 0}] [lmap arrival $late {lindex $arrival 0}]]]
  if {[llength $clocks] != 1 || ![llength $early] || ![llength $late]} {
    lappend unread "$name ([llength $clocks] clocks)"
    continue
  }
  set early_time [tcl::mathfunc::min {*}[lmap arrival $early {lindex $arrival 1}]]
  set late_time [tcl::mathfunc::max {*}[lmap arrival $late {lindex $arrival 1}]]
  set late_path [lreverse [[lindex [lsort -real -index 1 $late] end 2] pins]]
  dict set sinks $name [dict create clock [lindex $clocks 0] level [level_of $name] \
    early $early_time late $late_time first [lindex $late_path 0] path [named_nodes $late_path]]
}
if {[llength $unread]} {
  puts [join [lrange $unread 0 19] \n]
  stop_session clock_report "[llength $unread] register clock pins without exactly one clock"
}
if {![dict size $sinks]} {
  stop_session clock_report "no clock sinks"
}

progress "[dict size $sinks] sinks"

# Clock paths from the level's clk_root pin
# The timer starts the path of a gated clock at its gate's output, so the
# path of the gate's clock input is put in front of it.
set root [get_full_name $root_pin]
set chain_of_gate [dict create]
dict for {name sink} $sinks {
  set path [dict get $sink path]
  set first [dict get $sink first]
  if {!$clocks_propagated} {
    dict set sinks $name path [list $root $name]
    continue
  }
  set steps 0
  while {[lindex $path 0] ne $root} {
    if {[incr steps] > 4} {
      stop_session clock_report "clock path of $name does not reach $root: [lrange $path 0 2]"
    }
    set gate_output [lindex $path 0]
    if {![dict exists $chain_of_gate $gate_output]} {
      set inputs {}
      foreach input [get_pins -of_objects [get_cells -of_objects $first] -filter "direction == input"] {
        if {[llength [get_property $input clocks]]} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] != 1} {
        stop_session clock_report "clock path of $name starts at $gate_output, not at a gate with one clock input"
      }
      set input [lindex $inputs 0]
      set arrivals [clock_arrivals $input max]
      if {![llength $arrivals]} {
        stop_session clock_report "no clock arrives at [get_full_name $input]"
      }
      set input_path [lreverse [[lindex [lsort -real -index 1 $arrivals] end 2] pins]]
      dict set chain_of_gate $gate_output [list [named_nodes $input_path] [lindex $input_path 0]]
    }
    lassign [dict get $chain_of_gate $gate_output] head first
    set path [concat $head $path]
  }
  dict set sinks $name path $path
}

# Common path credit
# Early and late arrivals part only below the last pin that two clock paths
# share, so the spread of that pin's own arrival is taken off their
# difference, as the timer does for a path.
set credits [dict create]
proc credit {node} {
  global credits node_objects
  if {[dict exists $credits $node]} {
    return [dict get $credits $node]
  }
  set object [dict get $node_objects $node]
  set spreads {}
  set times [dict create]
  foreach side {min max} {
    foreach arrival [clock_arrivals $object $side] {
      lassign $arrival clock time
      dict lappend times $clock,$side $time
    }
  }
  foreach key [dict keys $times *,max] {
    set clock [string range $key 0 end-4]
    if {[dict exists $times $clock,min]} {
      lappend spreads [expr {[tcl::mathfunc::max {*}[dict get $times $clock,max]] - [tcl::mathfunc::min {*}[dict get $times $clock,min]]}]
    }
  }
  set value [expr {[llength $spreads] ? [tcl::mathfunc::min {*}$spreads] : 0.0}]
  dict set credits $node $value
  return $value
}

proc shared_node {first second} {
  set common ""
  foreach a $first b $second {
    if {$a ne $b} break
    set common $a
  }
  return $common
}

# Difference of two sinks: the later of the two, late, against the other,
# early, less the credit of the pin where their paths part
proc difference {first second} {
  global sinks
  set a [dict get $sinks $first]
  set b [dict get $sinks $second]
  set spread [expr {max([dict get $a late] - [dict get $b early], [dict get $b late] - [dict get $a early])}]
  set node [shared_node [dict get $a path] [dict get $b path]]
  return [list [expr {$spread - [credit $node]}] $node]
}

# Largest difference between any two sinks of a set: {ps late_sink early_sink}.
# Each pin of the clock tree keeps the latest and earliest sink below it, and
# pairs are formed only where two branches part.
proc widest {names} {
  global sinks
  if {[llength $names] < 2} {
    return [list 0.0 [lindex $names 0] [lindex $names 0]]
  }
  set kids [dict create]
  set depth [dict create]
  set best [dict create]
  foreach name $names {
    set path [dict get $sinks $name]
    set path [dict get $path path]
    set previous ""
    set index 0
    foreach node $path {
      dict set depth $node $index
      if {$previous ne ""} {
        dict set kids $previous $node 1
      }
      set previous $node
      incr index
    }
    dict set best $name [list [dict get $sinks $name late] $name [dict get $sinks $name early] $name]
  }
  set widest [list -1e30 "" ""]
  set order [lsort -integer -decreasing -stride 2 -index 1 $depth]
  foreach {node index} $order {
    if {![dict exists $kids $node]} continue
    set children [dict keys [dict get $kids $node]]
    set entries [lmap child $children {concat [dict get $best $child] [list $child]}]
    set by_late [lsort -real -decreasing -index 0 $entries]
    set by_early [lsort -real -increasing -index 2 $entries]
    set top [lindex $by_late 0]
    set low [lindex $by_early 0]
    dict set best $node [list [lindex $top 0] [lindex $top 1] [lindex $low 2] [lindex $low 3]]
    if {[llength $children] < 2} continue
    set candidates {}
    foreach late_entry [lrange $by_late 0 1] {
      foreach early_entry [lrange $by_early 0 1] {
        if {[lindex $late_entry 4] eq [lindex $early_entry 4]} continue
        lappend candidates [list [expr {[lindex $late_entry 0] - [lindex $early_entry 2]}] [lindex $late_entry 1] [lindex $early_entry 3]]
      }
    }
    if {![llength $candidates]} continue
    set candidate [lindex [lsort -real -decreasing -index 0 $candidates] 0]
    set value [expr {[lindex $candidate 0] - [credit $node]}]
    if {$value > [lindex $widest 0]} {
      set widest [lreplace $candidate 0 0 $value]
    }
  }
  return $widest
}

progress "clock paths"

# Sinks by level and clock
set groups [dict create]
dict for {name sink} $sinks {
  dict lappend groups [dict get $sink level],[kind_of [dict get $sink clock]] $name
}

set report [open $out/clock_report.rpt w]
puts $report "Clock arrivals, $level $mode $corner, in ps from the clk_root pin"
puts $report "Arrivals are derated early (min) and late (max). A difference is the late"
puts $report "arrival of one sink against the early arrival of the other, less the spread"
puts $report "of the last clock pin that both paths share."
puts $report ""
puts $report [format "%-10s %-9s %7s %10s %10s %10s" level clock sinks "earliest" "latest" "widest"]
set group_figures [dict create]
dict for {key names} [lsort -stride 2 $groups] {
  lassign [split $key ,] where kind
  set earliest [tcl::mathfunc::min {*}[lmap name $names {dict get $sinks $name early}]]
  set latest [tcl::mathfunc::max {*}[lmap name $names {dict get $sinks $name late}]]
  set wide [widest $names]
  dict set group_figures $key [list $earliest $latest $wide]
  puts $report [format "%-10s %-9s %7d %10.1f %10.1f %10.1f" $where $kind [llength $names] $earliest $latest [lindex $wide 0]]
}
puts $report "clock gates left out as sinks: $gates"
puts $report "spare flops left out as sinks, their clock pins on a tie cell: $spares"

progress "groups"

# Insertion
# The latest derated arrival of each clock at any sink of the block
set kinds [lsort -unique [lmap key [dict keys $groups] {lindex [split $key ,] 1}]]
foreach kind $kinds {
  set latest [tcl::mathfunc::max {*}[lmap {key figures} $group_figures {
    expr {[lindex [split $key ,] 1] eq $kind ? [lindex $figures 1] : -1e30}
  }]]
  set value [format "%.1f" $latest]
  if {$level eq "flat" && [dict exists $insertion_limits $kind]} {
    set bound [dict get $insertion_limits $kind]
    figure clock_insertion "$level $mode $corner $kind" $value [format "<= %.0f" $bound] [expr {$latest <= $bound ? "pass" : "FAIL"}]
  } else {
    figure clock_insertion "$level $mode $corner $kind" $value - info
  }
}

# Skew within each partition, per clock
dict for {key figures} $group_figures {
  lassign [split $key ,] where kind
  set value [format "%.1f" [lindex $figures 2 0]]
  if {$where eq "top"} {
    figure clock_skew "$level $mode $corner top $kind" $value - info
  } else {
    set verdict [expr {[lindex $figures 2 0] <= $partition_skew_limit ? "pass" : "FAIL"}]
    figure clock_skew "$level $mode $corner $where $kind" $value [format "<= %.0f" $partition_skew_limit] $verdict
  }
}

# Skew of each clock across the block: clk_half of the top and of the
# partitions counts as one clock, as does clk_root at both levels
puts $report ""
puts $report "Widest pairs"
if {$level eq "flat"} {
  foreach kind $kinds {
    set names {}
    dict for {key members} $groups {
      if {[lindex [split $key ,] 1] eq $kind} {
        lappend names {*}$members
      }
    }
    set wide [widest $names]
    set verdict [expr {[lindex $wide 0] <= $block_skew_limit ? "pass" : "FAIL"}]
    figure clock_skew "$level $mode $corner block $kind" [format "%.1f" [lindex $wide 0]] [format "<= %.0f" $block_skew_limit] $verdict
    puts $report [format "block %-9s %8.1f  %s late, %s early" $kind {*}$wide]
  }
  set wide [widest [dict keys $sinks]]
  figure clock_skew "$level $mode $corner block all clocks" [format "%.1f" [lindex $wide 0]] - info
  puts $report [format "block %-9s %8.1f  %s late, %s early" all {*}$wide]
}
dict for {key figures} $group_figures {
  puts $report [format "%-15s %8.1f  %s late, %s early" $key {*}[lindex $figures 2]]
}

# Crossing pairs
# A pair is a launching and a capturing register with a timed path between
# them, on two clocks or on two levels (a top register feeding a partition
# register on clk_root, for example). The launching clocks seen at an
# endpoint pick the endpoints worth tracing back to their registers.
proc launch_clocks {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set tag [[$paths next] tag]
      if {[string match "*(clock*" $tag]} continue
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^]} $tag -> clock]} {
        lappend found $clock
      }
    }
    $paths finish
  }
  return [lsort -unique $found]
}

proc capture_pins {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      lappend found [get_full_name [$edge from_pin]]
    }
  }
  $edges finish
  return [lsort -unique $found]
}

proc level_kind {level_name} {
  return [expr {$level_name eq "top" ? "top" : "partition"}]
}

set pairs [dict create]
set traced 0
foreach pin [sta::endpoints] {
  set captures {}
  foreach name [capture_pins $pin] {
    if {[dict exists $sinks $name]} {
      lappend captures $name
    }
  }
  if {![llength $captures]} continue
  set launches [launch_clocks $pin]
  set capture_clocks [lmap name $captures {dict get $sinks $name clock}]
  set worth 0
  foreach clock $launches {
    if {$clock ni $capture_clocks || [kind_of $clock] eq "clk_root"} {
      set worth 1
    }
  }
  if {!$worth} continue
  incr traced
  foreach start [get_fanin -to $pin -flat -startpoints_only] {
    set launch [get_full_name $start]
    if {![dict exists $sinks $launch]} continue
    set launch_sink [dict get $sinks $launch]
    if {[dict get $launch_sink clock] ni $launches} continue
    foreach capture $captures {
      set capture_sink [dict get $sinks $capture]
      if {[dict get $launch_sink clock] eq [dict get $capture_sink clock] &&
          [dict get $launch_sink level] eq [dict get $capture_sink level]} continue
      dict set pairs $launch|$capture 1
    }
  }
}

progress "$traced endpoints traced, [dict size $pairs] pairs"

# Differences by pair of clocks
set categories [dict create]
set rows {}
foreach pair [dict keys $pairs] {
  lassign [split $pair |] launch capture
  set launch_sink [dict get $sinks $launch]
  set capture_sink [dict get $sinks $capture]
  set category "[level_kind [dict get $launch_sink level]] [kind_of [dict get $launch_sink clock]] to [level_kind [dict get $capture_sink level]] [kind_of [dict get $capture_sink clock]]"
  lassign [difference $launch $capture] value node
  lappend rows [list $value $category $launch $capture $node]
  if {![dict exists $categories $category]} {
    dict set categories $category [list 0 -1e30]
  }
  lassign [dict get $categories $category] count worst
  dict set categories $category [list [incr count] [expr {max($worst, $value)}]]
}

puts $report ""
puts $report "Crossing pairs: $traced endpoints traced, [dict size $pairs] pairs, limit $crossing_limit ps"
puts $report [format "%-46s %7s %10s" "launch clock to capture clock" pairs worst]
dict for {category figures} [lsort -stride 2 $categories] {
  lassign $figures count worst
  puts $report [format "%-46s %7d %10.1f" $category $count $worst]
  set verdict [expr {$worst <= $crossing_limit ? "pass" : "FAIL"}]
  figure crossing_arrivals "$level $mode $corner $category" [format "%.1f" $worst] [format "<= %.0f (%d pairs)" $crossing_limit $count] $verdict
}

# The three clocks of a partition always meet, so no crossing at all means
# that the search failed
if {![dict size $pairs]} {
  figure crossing_arrivals "$level $mode $corner" "no pairs" [format "<= %.0f" $crossing_limit] FAIL
}

puts $report ""
puts $report "Worst pairs"
puts $report [format "%8s %8s %8s %8s %8s  %s" difference "launch" "" capture "" "launch, capture and the last shared clock pin"]
puts $report [format "%8s %8s %8s %8s %8s" "" early late early late]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$listed_pairs - 1}]] {
  lassign $row value category launch capture node
  puts $report [format "%8.1f %8.1f %8.1f %8.1f %8.1f  %s" $value \
    [dict get $sinks $launch early] [dict get $sinks $launch late] \
    [dict get $sinks $capture early] [dict get $sinks $capture late] $category]
  puts $report "         $launch"
  puts $report "         $capture"
  puts $report [format "         %s, credit %.1f" $node [credit $node]]
}
close $report

write_summary
puts [join $summary_lines \n]
if {$failures} {
  puts "FAIL clock report $level $mode $corner: $failures figures missed"
  exit 1
}
puts "pass clock report $level $mode $corner"
