# Provisional ctt_chan abstract of the planned outline, for the top until the partition has a floorplan
set views [expr {[info exists ::env(CHAN_VIEWS)] ? $::env(CHAN_VIEWS) : "build/chan_views"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set width 105.0
set height 118.0
set pin_pitch 0.192
set pin_length 0.48

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $views/ctt_chan_ports.v
link_design ctt_chan

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 2.16 2.16 [expr {$width - 2.16}] [expr {$height - 2.16}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]

proc track_x {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

proc place_pin_row {ports start y} {
  global pin_pitch pin_length
  set x $start
  foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length] -placed_status
    set x [expr {$x + $pin_pitch}]
  }
}

# Host ports centred on the south edge, and clk_root in the middle of the north
# edge with the other ports beside it
set south {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(cpl_|ctx_|treq_|host_rst_n)} $name]} {
    lappend south $name
  } elseif {$name ne "clk_root"} {
    lappend north $name
  }
}
set middle [track_x [expr {$width / 2}]]
place_pin_row $south [track_x [expr {$middle - [llength $south] * $pin_pitch / 2}]] [expr {$pin_length / 2}]
set north_y [expr {$height - $pin_length / 2}]
place_pin -pin_name clk_root -layer M5 -location [list $middle $north_y] -pin_size [list 0.024 $pin_length] -placed_status
set half [expr {[llength $north] / 2}]
place_pin_row [lrange $north 0 [expr {$half - 1}]] [expr {$middle - ($half + 1) * $pin_pitch}] $north_y
place_pin_row [lrange $north $half end] [expr {$middle + 2 * $pin_pitch}] $north_y

# Supply pins on M5 straps, as the partition's grid makes them. pdngen draws
# no straps in an empty core without rails to join, so M2 rails come too.
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
}
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_connect -grid core -layers {M2 M5}
pdngen

write_abstract_lef -bloat_occupied_layers $views/ctt_chan.lef.tmp
file rename -force $views/ctt_chan.lef.tmp $views/ctt_chan.lef
