# Layout picture of the partition: cells, memories, pins and M5 straps
source [file dirname [info script]]/settings.tcl

read_db [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$build/3_place.odb"}]

# At 0.25 um a pixel (about 470 pixels wide) the cells are still drawn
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
