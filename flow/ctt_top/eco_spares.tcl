# ctt_top spare cells on the routed top after the functional ECO, before
# fill. Only the spares' tie nets are routed, and the stage fails if the
# router leaves a marker. Timing is judged by the clock and hold ECO that
# follows, on its own extraction.
set lib_corners slow
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/eco_route.tcl
source [file dirname [info script]]/../scripts/spares.tcl

set input_stage 5_function
set output_stage 5_route

load_stage $build/$input_stage.odb $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The top's cells stand in the strips north and south of the partitions,
# since the channels have no rows. Clusters at most 30 um apart put every
# cell within 30 um of one, which the long, thin strips make 51 clusters.
# Each holds one cell of every kind a small fix needs, so the spares come to
# 1.6% of the top's 25,000 cells. The kit has no 2:1 mux: AO22x1 with
# the cluster's inverter on its select serves.
set spare_pitch 30.0
set spare_reach 30.0
set spare_mix {
  NAND2x1_ASAP7_75t_R 1
  NOR2x1_ASAP7_75t_R 1
  INVx1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
}

# Strips, from the core and the partitions' outlines
set core [$block getCoreArea]
set band_bottom [$core yMax]
set band_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $chan_master} continue
  set box [$inst getBBox]
  set band_bottom [expr {min($band_bottom, [$box yMin])}]
  set band_top [expr {max($band_top, [$box yMax])}]
}
set north [list [microns [$core xMin]] [microns $band_top] [microns [$core xMax]] [microns [$core yMax]]]
set south [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns $band_bottom]]

global_route -start_incremental
place_spare_clusters spare [list $north $south] $spare_pitch $spare_mix $spare_reach
check_placement -verbose
global_route -end_incremental
file mkdir $build/reports
set drc_report $build/reports/${output_stage}_drc.rpt
eco_detailed_route $drc_report
global_connect
save_stage $build/$output_stage.odb

set markers [llength [regexp -all -inline {violation type} [exec cat $drc_report]]]
puts "spares: $markers router markers"
if {$markers > 0} {
  file rename -force $build/$output_stage.odb $build/$output_stage.rejected.odb
  error "spares: the router left $markers markers, see $drc_report"
}
