# ctt_top placement repair and detailed placement; placed timing at SS
source [file dirname [info script]]/settings.tcl

load_stage $build/3_scan.odb $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Scan enable and test mode are left free while repairing, so shift paths are
# repaired along with the functional ones
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# Port buffers, slew, capacitance and fanout. The host ports' buffers go to
# the south strip, under the partition pins that they serve.
buffer_ports -inputs -outputs

# Partitions' scan outputs
# scan_out[9:2] come straight from the partitions' scan_out pins, which the
# func views give no arc, and buffer_ports passes them by. They switch in
# shift, so each gets its port buffer here.
set index 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set from_partition 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set from_partition 1
    }
  }
  if {!$from_partition} continue
  set box [$bterm getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name scan_output[incr index]
}

repair_design
repair_tie_fanout -separation 5 [get_lib_pins TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 5 [get_lib_pins TIEHIx1_ASAP7_75t_R/H]

# Setup, on legal positions
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_stage_timing $build/reports/3_place

# The top's part of the host ports: port, strip buffer and wire to the partition pin
report_checks -from [get_ports {h*_cpl_* h*_treq_valid h*_treq_desc*}] -unconstrained -group_path_count 3 \
  -corner slow -format full -digits 1 > $build/reports/3_place.host_in.rpt
report_checks -to [get_ports {h*_ctx_* h*_treq_ready h*_treq_tag* h*_treq_phase}] -unconstrained -group_path_count 3 \
  -corner slow -format full -digits 1 > $build/reports/3_place.host_out.rpt

# Utilization of each strip: cells, taps and memories over the strip's core
set block [ord::get_db_block]
set band_bottom [microns [[$block getDieArea] yMax]]
set band_top 0.0
foreach partition [instances_of $chan_master] {
  set band_bottom [expr {min($band_bottom, [microns [[$partition getBBox] yMin]])}]
  set band_top [expr {max($band_top, [microns [[$partition getBBox] yMax]])}]
}
set core [$block getCoreArea]
set strips [list north $band_top [microns [$core yMax]] south [microns [$core yMin]] $band_bottom]
foreach {strip low high} $strips {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $chan_master} continue
    set y [microns [[$inst getBBox] yMin]]
    if {$y >= $low && $y < $high} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set strip_area [expr {[microns [$core dx]] * ($high - $low)}]
  puts [format "place: %s strip %.2f um high, utilization %.1f%% (%.1f of %.1f um2)" \
    $strip [expr {$high - $low}] [expr {100 * $area / $strip_area}] $area $strip_area]
}

global_connect
save_stage $build/3_place.odb
