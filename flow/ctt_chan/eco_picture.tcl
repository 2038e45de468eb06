# Layout picture of the routed partition with release 1.3's patch cells marked
source [file dirname [info script]]/settings.tcl

read_db [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$build/6_final.odb"}]
set block [ord::get_db_block]

# As in the spares' picture, the cells are drawn as M6 shapes of a net made
# for it, 1 um larger all round so that a cell shows; M6 is empty in the partition, and the
# database is not written
set layer [[ord::get_db_tech] findLayer M6]
set marker [odb::dbNet_create $block eco_picture_marker]
$marker setSpecial
$marker setSigType ANALOG
set wire [odb::dbSWire_create $marker ROUTED]
set grow [dbu 1.0]
set count 0
foreach inst [$block getInsts] {
  if {![string match eco_1_3_patch_* [$inst getName]]} continue
  set box [$inst getBBox]
  odb::dbSBox_create $wire $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] NONE
  incr count
}
if {!$count} {
  error "picture: no patch cell in the database"
}
puts "picture: $count patch cells and buffers"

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
