# Threshold flavors of the placed cells: SLVT at most 25% at each level and flat
# Run by openroad -no_init -exit with CHAN_ODB, TOP_ODB (may be empty) and OUT

set limit_pct 25.0
set out $::env(OUT)
file mkdir $out
file delete $out/summary.txt
source [file dirname [info script]]/open_layout.tcl

# Counts by flavor: SL, L, R for logic cells; fillers, taps and decaps apart,
# and blocks (memories, partitions) by master name
proc count_cells {block} {
  set counts [dict create SL 0 L 0 R 0 filler 0 tap 0 decap 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts block:$name
    } elseif {[string match FILLER* $name]} {
      dict incr counts filler
    } elseif {[string match TAPCELL* $name]} {
      dict incr counts tap
    } elseif {[string match DECAP* $name]} {
      dict incr counts decap
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
      dict incr counts $flavor
    } else {
      error "cell $name of [$inst getName] has no threshold suffix"
    }
  }
  return $counts
}

proc share_line {label counts} {
  global limit_pct
  set logic [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  if {$logic == 0} {
    error "$label has no logic cells"
  }
  set share [expr {100.0 * [dict get $counts SL] / $logic}]
  set verdict [expr {$share <= $limit_pct ? "pass" : "FAIL"}]
  set text [format "%-10s %8d %8d %8d %8d %7.2f%%  %s" $label $logic \
    [dict get $counts SL] [dict get $counts L] [dict get $counts R] $share $verdict]
  return [list $verdict $text]
}

set lines {}
set failed 0

# Partition
set chan_path $::env(CHAN_ODB)
set chan [count_cells [open_block $chan_path]]
lappend lines "ctt_chan: $chan_path"
set results [list [share_line ctt_chan $chan]]

# Top, alone and flat with one copy of the partition per instance
if {[info exists ::env(TOP_ODB)] && $::env(TOP_ODB) ne ""} {
  set top_path $::env(TOP_ODB)
  set top [count_cells [open_block $top_path]]
  lappend lines "ctt_top: $top_path"
  lappend results [share_line ctt_top $top]
  set copies [expr {[dict exists $top block:ctt_chan] ? [dict get $top block:ctt_chan] : 0}]
  if {$copies != 4} {
    error "ctt_top holds $copies partitions, not 4"
  }
  set flat $top
  foreach key {SL L R filler tap decap} {
    dict set flat $key [expr {[dict get $top $key] + $copies * [dict get $chan $key]}]
  }
  lappend results [share_line flat $flat]
}

# Summary
lappend lines "" [format "%-10s %8s %8s %8s %8s %8s" level cells SLVT LVT RVT SLVT]
foreach result $results {
  lassign $result verdict text
  lappend lines $text
  if {$verdict ne "pass"} {
    set failed 1
  }
}
lappend lines "" "Cells are standard cells with an _SL, _L or _R suffix. Not counted:"
foreach {label counts} [list ctt_chan $chan {*}[expr {[info exists top] ? [list ctt_top $top] : {}}]] {
  set blocks {}
  dict for {key value} $counts {
    if {[string match block:* $key]} {
      lappend blocks "[string range $key 6 end] $value"
    }
  }
  lappend lines [format "  %-8s fillers %d, taps %d, decaps %d, blocks: %s" $label \
    [dict get $counts filler] [dict get $counts tap] [dict get $counts decap] [join $blocks ", "]]
}
lappend lines "" "cell-share: [expr {$failed ? "FAIL" : "PASS"}] (SLVT at most $limit_pct% of cells)"

set file [open $out/summary.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit $failed
