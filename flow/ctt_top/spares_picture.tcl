# Layout picture of the routed top with its spare clusters and the cells of
# the release 1.1 functional ECO marked
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/ctt_top"}]
read_db [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$build/6_final.odb"}]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# The picture shows no selection or highlight without a window, so the marks
# are drawn as shapes of nets made for them, on M8 for the spares and on M9
# for the ECO's cells. The top has no wire on either, and the database is not
# written.
proc mark_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSpecial
  $net setSigType ANALOG
  return [odb::dbSWire_create $net ROUTED]
}
set spare_wire [mark_net spare_picture_marker]
set eco_wire [mark_net eco_picture_marker]
set spare_layer [$tech findLayer M8]
set eco_layer [$tech findLayer M9]

# Each cell is drawn 0.3 um larger all round, or it would be a pixel high
set grow [expr {round(0.3 * $units)}]
set clusters [dict create]
set eco_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[regexp {^(spare_\d+)_} $name -> cluster]} {
    odb::dbSBox_create $spare_wire $spare_layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] NONE
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] x0 y0 x1 y1
      set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set clusters $cluster $bounds
  } elseif {[string match eco_1_1_* $name] || [string match u_regs.expiry_count* $name]} {
    odb::dbSBox_create $eco_wire $eco_layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] NONE
    incr eco_cells
  }
}

# A ring around each cluster
set gap [expr {round(1.5 * $units)}]
set width [expr {round(0.8 * $units)}]
dict for {cluster bounds} $clusters {
  lassign $bounds x0 y0 x1 y1
  set x0 [expr {$x0 - $gap}]
  set y0 [expr {$y0 - $gap}]
  set x1 [expr {$x1 + $gap}]
  set y1 [expr {$y1 + $gap}]
  odb::dbSBox_create $spare_wire $spare_layer $x0 $y0 $x1 [expr {$y0 + $width}] NONE
  odb::dbSBox_create $spare_wire $spare_layer $x0 [expr {$y1 - $width}] $x1 $y1 NONE
  odb::dbSBox_create $spare_wire $spare_layer $x0 $y0 [expr {$x0 + $width}] $y1 NONE
  odb::dbSBox_create $spare_wire $spare_layer [expr {$x1 - $width}] $y0 $x1 $y1 NONE
}
puts "picture: [dict size $clusters] spare clusters, $eco_cells cells of the functional ECO"

save_image -resolution 0.25 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {{Shape Types/Pins} false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} \
  -display_option {Layers/M4 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/V1 false} \
  -display_option {Layers/V2 false} \
  -display_option {Layers/V3 false} \
  -display_option {Layers/V4 false} \
  -display_option {Layers/V5 false} \
  -display_option {Layers/V6 false} \
  -display_option {Layers/V7 false} \
  -display_option {{Instances/Physical/*} false} \
  [file normalize $::env(PICTURE)]
