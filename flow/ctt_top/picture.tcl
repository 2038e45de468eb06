# Layout picture of the top: cells, memories and partitions, without the grid
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/ctt_top"}]
read_db [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$build/3_place.odb"}]

# At 0.25 um a pixel every cell is still drawn
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {{Shape Types/Pins} false} \
  -display_option {{Instances/Physical/*} false} \
  [file normalize $::env(PICTURE)]
