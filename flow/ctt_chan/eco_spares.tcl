# ctt_chan spare cells on the routed partition of release 1.0, before fill.
# Only the spares' tie nets are routed, and the stage fails if setup or hold
# came out worse than its input or the router left a marker.
set lib_corners slow
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/eco_route.tcl
source [file dirname [info script]]/../scripts/spares.tcl

set start_db [expr {[info exists ::env(CHAN_START_DB)] ? $::env(CHAN_START_DB) : "build/ctt_chan/5_eco2.odb"}]
set input_stage 5_spares_start
set output_stage 5_eco2

# Spare clusters. A grid no coarser than 30 um puts every cell within about
# 27 um of a cluster. Twenty clusters of 23 cells give 460 spares, 1% of the
# 46,377 standard cells of release 1.0. The kit has no 2:1 mux: AO22x1 with
# one of the inverters on its select serves. BUFx2 and BUFx5 are the repair
# and port buffers used most, BUFx8 (LVT) the clock tree's.
set spare_pitch [expr {[info exists ::env(SPARE_PITCH)] ? $::env(SPARE_PITCH) : 30.0}]
set spare_reach 30.0
set spare_mix {
  NAND2x1_ASAP7_75t_R 4
  NOR2x1_ASAP7_75t_R 3
  INVx1_ASAP7_75t_R 4
  XOR2x2_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 2
  OAI21x1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 2
  BUFx5_ASAP7_75t_R 1
  BUFx8_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_R 2
}

# Hold is timed in a session of the fast corner alone, which also extracts the stage
set eco_hold_list_script [file normalize [file dirname [info script]]/eco_hold_list.tcl]
proc fast_hold_list {stage list} {
  global eco_hold_list_script
  set ::env(ECO_STAGE) $stage
  set ::env(ECO_LIST) $list
  set ::env(ECO_HOLD_MARGIN) 0.0
  exec openroad -exit -no_init -threads [ord::thread_count] $eco_hold_list_script >@ stdout 2>@ stderr
  set file [open $list.wns]
  set worst [string trim [read $file]]
  close $file
  return $worst
}

# Input figures, on a copy of the start in this build
file mkdir $build/reports
file copy -force $start_db $build/$input_stage.odb
load_stage $build/$input_stage.odb $sdc_func
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_func
set hold_in [fast_hold_list $input_stage $build/${input_stage}_hold.txt]
read_spef $build/$input_stage.spef
read_sdc $sdc_func
set setup_in [sta::worst_slack -max]
puts [format "spares: input setup %.1f ps (slow), hold %.1f ps (fast)" $setup_in $hold_in]

# Spares over the core, with their tie nets routed
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
global_route -start_incremental
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
place_spare_clusters spare [list $core_box] $spare_pitch $spare_mix $spare_reach
check_placement -verbose
global_route -end_incremental
eco_detailed_route $build/reports/${output_stage}_drc.rpt
save_stage $build/$output_stage.odb

# Both corners again, on fresh extraction
set hold_out [fast_hold_list $output_stage $build/${output_stage}_hold.txt]
read_spef $build/$output_stage.spef
read_sdc $sdc_func
set setup_out [sta::worst_slack -max]
set markers [llength [regexp -all -inline {violation type} [exec cat $build/reports/${output_stage}_drc.rpt]]]
report_stage_timing $build/reports/$output_stage

set summary [open $build/reports/${output_stage}_check.rpt w]
puts $summary [format "%-22s %10s %10s" figure input output]
puts $summary [format "%-22s %10.1f %10.1f" "setup WNS slow (ps)" $setup_in $setup_out]
puts $summary [format "%-22s %10.1f %10.1f" "hold WNS fast (ps)" $hold_in $hold_out]
puts $summary [format "%-22s %10s %10d" "router markers" - $markers]
close $summary
puts [exec cat $build/reports/${output_stage}_check.rpt]

if {$setup_out < min($setup_in, 0.0) || $hold_out < min($hold_in, 0.0) || $markers > 0} {
  file rename -force $build/$output_stage.odb $build/$output_stage.rejected.odb
  error "spares: worse than the input (setup $setup_in to $setup_out ps, hold $hold_in to $hold_out ps, $markers router markers)"
}
