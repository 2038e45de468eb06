# Starting utilization of the partition and the channels between partitions
# Run by openroad -no_init -exit with CHAN_FLOORPLAN, CHAN_ODB, TOP_ODB and OUT

set target_pct 52.0
set channel_limit_um 12.0
set out $::env(OUT)
file mkdir $out
file delete $out/summary.txt
source [file dirname [info script]]/open_layout.tcl

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc area_um2 {block box} {
  return [expr {[um $block [$box dx]] * [um $block [$box dy]]}]
}

# Cells, taps and macros over the core, and standard cells alone over the
# core less each macro with its halo; fillers and decaps are left out
proc utilization {block} {
  set core [$block getCoreArea]
  set core_area [area_um2 $block $core]
  set used 0.0
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
      set halo [$inst getHalo]
      set box [$inst getBBox]
      set grown [expr {$halo eq "NULL" ? $area :
        [um $block [expr {[$box dx] + [$halo xMin] + [$halo xMax]}]] *
        [um $block [expr {[$box dy] + [$halo yMin] + [$halo yMax]}]]}]
      set macros [expr {$macros + $grown}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list [expr {100.0 * $used / $core_area}] [expr {100.0 * $cells / ($core_area - $macros)}] \
    [um $block [$core dx]] [um $block [$core dy]]]
}

set lines {}
set failed 0

# Partition: the figure is taken on the floorplan after the scan swap, and
# the later database is shown beside it
set floorplan_path $::env(CHAN_FLOORPLAN)
lassign [utilization [open_block $floorplan_path]] start cells_only core_x core_y
set verdict [expr {abs($start - $target_pct) < 0.5 ? "pass" : "FAIL"}]
if {$verdict ne "pass"} {
  set failed 1
}
lappend lines "ctt_chan floorplan: $floorplan_path, core [format "%.2f x %.2f" $core_x $core_y] um"
lappend lines [format "  cells, taps and macros over the core    %6.2f%%  (target %.0f%%, taken to the nearest percent)  %s" \
  $start $target_pct $verdict]
lappend lines [format "  cells over the core less macro halos    %6.2f%%" $cells_only]
if {[info exists ::env(CHAN_ODB)] && $::env(CHAN_ODB) ne ""} {
  lassign [utilization [open_block $::env(CHAN_ODB)]] later later_cells
  lappend lines "ctt_chan later: $::env(CHAN_ODB)"
  lappend lines [format "  cells, taps and macros over the core    %6.2f%%" $later]
  lappend lines [format "  cells over the core less macro halos    %6.2f%%" $later_cells]
}

# Top: the gaps between neighbouring partitions, west to east
set top_path $::env(TOP_ODB)
set top [open_block $top_path]
set partitions {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "ctt_chan"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $partitions] != 4} {
  error "$top_path holds [llength $partitions] partitions, not 4"
}
set partitions [lsort -integer -index 0 $partitions]
lappend lines "" "ctt_top: $top_path"
for {set k 0} {$k < 3} {incr k} {
  set west [lindex $partitions $k 1]
  set east [lindex $partitions [expr {$k + 1}] 1]
  set a [$west getBBox]
  set b [$east getBBox]
  set width [um $top [expr {[$b xMin] - [$a xMax]}]]

  # Rows inside the channel, which should hold only top wiring
  set rows 0
  foreach row [$top getRows] {
    set r [$row getBBox]
    if {[$r xMax] > [$a xMax] && [$r xMin] < [$b xMin] &&
        [$r yMax] > max([$a yMin], [$b yMin]) && [$r yMin] < min([$a yMax], [$b yMax])} {
      incr rows
    }
  }
  set verdict [expr {$width > 0 && $width <= $channel_limit_um ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set failed 1
  }
  lappend lines [format "  channel %s to %s  %7.3f um  (at most %.0f um, %d rows inside)  %s" \
    [$west getName] [$east getName] $width $channel_limit_um $rows $verdict]
}

lappend lines "" "floorplan-figures: [expr {$failed ? "FAIL" : "PASS"}]"
set file [open $out/summary.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit $failed
