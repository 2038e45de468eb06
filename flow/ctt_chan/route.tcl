# ctt_chan detailed routing on M2 to M5 (M1 for pin access)
source [file dirname [info script]]/settings.tcl

load_stage $build/5_grt.odb $sdc_func
set_propagated_clock [all_clocks]

# Detailed route
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M5 \
  -output_drc $build/reports/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 0
check_antennas -report_file $build/reports/5_antenna.rpt

save_stage $build/5_route.odb
