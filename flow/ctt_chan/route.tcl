# ctt_chan detailed routing on M2 to M5 (M1 for pin access)
source [file dirname [info script]]/settings.tcl

load_stage $build/5_grt.odb $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Detailed route
detailed_route \
  -output_drc $build/reports/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 0
check_antennas -report_file $build/reports/5_antenna.rpt

save_stage $build/5_route.odb
