# Layout picture of the routed partition with its spare clusters marked
source [file dirname [info script]]/settings.tcl

read_db [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$build/6_final.odb"}]
set block [ord::get_db_block]

# The picture shows no selection or highlight without a window, so the
# spares and a ring around each cluster are drawn as M6 shapes of a net made
# for it. M6 is empty in the partition, and the database is not written.
set layer [[ord::get_db_tech] findLayer M6]
set marker [odb::dbNet_create $block spare_picture_marker]
$marker setSpecial
$marker setSigType ANALOG
set wire [odb::dbSWire_create $marker ROUTED]
# Each spare is drawn 0.3 um larger all round, or it would be a pixel high
set grow [dbu 0.3]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  odb::dbSBox_create $wire $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] NONE
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x0 y0 x1 y1
    set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set clusters $cluster $bounds
}
set gap [dbu 1.5]
set width [dbu 0.8]
dict for {cluster bounds} $clusters {
  lassign $bounds x0 y0 x1 y1
  set x0 [expr {$x0 - $gap}]
  set y0 [expr {$y0 - $gap}]
  set x1 [expr {$x1 + $gap}]
  set y1 [expr {$y1 + $gap}]
  odb::dbSBox_create $wire $layer $x0 $y0 $x1 [expr {$y0 + $width}] NONE
  odb::dbSBox_create $wire $layer $x0 [expr {$y1 - $width}] $x1 $y1 NONE
  odb::dbSBox_create $wire $layer $x0 $y0 [expr {$x0 + $width}] $y1 NONE
  odb::dbSBox_create $wire $layer [expr {$x1 - $width}] $y0 $x1 $y1 NONE
}
puts "picture: [dict size $clusters] spare clusters"

save_image -resolution 0.25 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/V1 false} \
  -display_option {Layers/V2 false} \
  -display_option {Layers/V3 false} \
  -display_option {Layers/V4 false} \
  -display_option {{Instances/Physical/*} false} \
  [file normalize $::env(PICTURE)]
