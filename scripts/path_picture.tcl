# Places of the cells on a setup path of a partition database, for
# scripts/path_picture.py: PATH_DB, PATH_SPEF, PATH_DUMP and optionally
# PATH_TO (an endpoint register) from the environment
set lib_corners slow
source [file dirname [info script]]/../flow/ctt_chan/settings.tcl

load_stage $::env(PATH_DB) $sdc_func
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_spef $::env(PATH_SPEF)
read_sdc $sdc_func

set block [ord::get_db_block]
set dump [open $::env(PATH_DUMP) w]
set die [$block getDieArea]
puts $dump "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $dump "macro [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  } elseif {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
    puts $dump "cell [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
}

# Worst path of the clk_core group, or the one to the register PATH_TO
set path_ends [find_timing_paths -path_delay max -path_group clk_core -group_path_count 1000 -endpoint_path_count 1]
set path_end [lindex $path_ends 0]
if {[info exists ::env(PATH_TO)]} {
  set path_end ""
  foreach candidate $path_ends {
    if {[get_full_name [get_cells -of_objects [$candidate pin]]] eq $::env(PATH_TO)} {
      set path_end $candidate
      break
    }
  }
  if {$path_end eq ""} {
    error "no clk_core path to $::env(PATH_TO) among the worst 1000 endpoints"
  }
}
puts $dump [format "slack %.1f" [sta::time_sta_ui [$path_end slack]]]
set start [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
set previous ""
foreach pin [[$path_end path] pins] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} continue
  set name [get_full_name $cell]
  if {$name eq $previous} continue
  set previous $name
  set box [[sta::sta_to_db_inst $cell] getBBox]
  puts $dump "path [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $name"
  if {$name eq $start} break
}
close $dump
