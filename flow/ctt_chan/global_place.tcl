# ctt_chan global placement, timing and routability driven
source [file dirname [info script]]/settings.tcl

load_stage $build/2_pdn.odb $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_placement \
  -density $place_density \
  -pad_left $place_padding \
  -pad_right $place_padding \
  -timing_driven \
  -routability_driven

global_connect
save_stage $build/3_gpl.odb
