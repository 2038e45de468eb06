# ctt_top floorplan: outline, partitions, strips, memories, taps and pins
source [file dirname [info script]]/settings.tcl

read_verilog $build/synth.v
link_design $design
set_dont_use $dont_use_cells
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Synthesis buffers go; repair after placement puts back what timing needs
remove_buffers

# Partitions, west to east in host order
set partitions [instances_of $chan_master]
if {[llength $partitions] != 4} {
  error "expected four $chan_master, found [llength $partitions]"
}
set chan [[ord::get_db] findMaster $chan_master]
set partition_width [microns [$chan getWidth]]
set partition_height [microns [$chan getHeight]]

# Outline, frozen since RTL freeze: four partitions and three channels wide
# (the partition pitch is 2,643 M5 tracks, the die 9,212 sites), the
# partitions and the two strips high. The plan derives it.
if {abs($partition_width - 116.856) > 1e-6 || abs($partition_height - 133.11) > 1e-6} {
  error "partition outline $partition_width x $partition_height um, frozen at 116.856 x 133.11 um"
}
set partition_pitch [expr {2643 * $partition_grid}]
set channel [expr {$partition_pitch - $partition_width}]
set die_width [expr {9212 * $site_width}]
set die_height [expr {$south_strip + $partition_height + $north_strip}]
set band_bottom $south_strip
set band_top [expr {$south_strip + $partition_height}]
puts [format "floorplan: partition %.2f x %.2f um, channels %.3f um, die %.2f x %.2f um (%.2f:1)" \
  $partition_width $partition_height $channel $die_width $die_height [expr {$die_width / $die_height}]]

# The core spans the die from west to east, whole sites wide: the partitions
# meet the west edge and come within a site of the east edge, and the top has
# no pins on either.
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set index 0
foreach partition $partitions {
  place_macro -macro_name [$partition getName] -location [list [expr {$index * $partition_pitch}] $band_bottom] -orientation R0
  $partition setPlacementStatus FIRM
  incr index
}

# The partitions' band keeps no rows, so the channels hold only top wiring.
# The rows also stop a halo short of the band.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > [dbu [expr {$band_bottom - $macro_halo_y}]] && [$box yMin] < [dbu [expr {$band_top + $macro_halo_y}]]} {
    odb::dbRow_destroy $row
  }
}
for {set index 0} {$index < 3} {incr index} {
  set west [expr {$index * $partition_pitch + $partition_width}]
  create_blockage -region [list $west $band_bottom [expr {$west + $channel}] $band_top]
}

# Memories
# Each replica of the function table stands on its partition, west of the
# partition's north pins and mirrored so that its pins face them. The event
# log stands in the middle, mirrored so that its pins face the event port.
set north_pin_west $partition_width
foreach mterm [$chan getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set box [$mterm getBBox]
  if {[$box yMax] == [$chan getHeight]} {
    set north_pin_west [expr {min($north_pin_west, [microns [$box xMin]])}]
  }
}

set replicas [instances_of fakeram7_256x32]
set logs [instances_of fakeram_256x64]
if {[llength $replicas] != 4 || [llength $logs] != 1} {
  error "expected four fakeram7_256x32 and one fakeram_256x64, found [llength $replicas] and [llength $logs]"
}
set memory_y [expr {ceil(($band_top + $macro_halo_y) / 0.048) * 0.048}]

set index 0
foreach replica $replicas {
  set width [microns [[$replica getMaster] getWidth]]
  set east [expr {$index * $partition_pitch + $north_pin_west - $memory_pin_clearance}]
  set x [expr {floor(($east - $width) / $site_width) * $site_width}]
  place_macro -macro_name [$replica getName] -location [list $x $memory_y] -orientation MY
  $replica setPlacementStatus FIRM
  incr index
}

set log [lindex $logs 0]
set width [microns [[$log getMaster] getWidth]]
set x [expr {round(($die_width - $width) / 2 / $site_width) * $site_width}]
place_macro -macro_name [$log getName] -location [list $x $memory_y] -orientation MY
$log setPlacementStatus FIRM

# Rows stop a halo short of every memory; taps and end caps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# Pins
# Host ports sit on the south edge right under the partition pin that each
# one feeds or is fed by, on the same M5 track.
proc place_edge_pin {name x y} {
  global pin_length
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length] -placed_status
}

set south_y [expr {$pin_length / 2}]
foreach partition $partitions {
  set origin [microns [lindex [$partition getOrigin] 0]]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set box [[$iterm getMTerm] getBBox]
    if {[$box yMin] != 0} continue
    set x [expr {$origin + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    foreach bterm [$net getBTerms] {
      place_edge_pin [$bterm getName] $x $south_y
    }
  }
}

# Host ports that no partition pin drives (the fixed tag bits) follow the
# host's last south pin
for {set host 0} {$host < 4} {incr host} {
  set last_x 0.0
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {![string match h${host}_* [$bterm getName]]} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    } else {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set last_x [expr {max($last_x, [microns [expr {([$box xMin] + [$box xMax]) / 2}]])}]
    }
  }
  foreach name [lsort -dictionary $unplaced] {
    set last_x [expr {$last_x + $pin_pitch}]
    place_edge_pin $name $last_x $south_y
  }
}

# Clock in the middle of the north edge, then the block reset and the event
# stream to the east, and the registers and test ports to the west
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

set north_y [expr {$die_height - $pin_length / 2}]
set clock_x [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
place_edge_pin clk_root $clock_x $north_y

set x $clock_x
foreach port [concat rst_n half_phase [ports_matching {evt_ready evt_valid}] [ports_matching evt_data*]] {
  set x [expr {$x + $pin_pitch}]
  place_edge_pin $port $x $north_y
}

set x $clock_x
set west [concat [ports_matching s_axi_*] test_mode scan_en [ports_matching {scan_in* scan_out*}]]
foreach port $west {
  set x [expr {$x - $pin_pitch}]
  place_edge_pin $port $x $north_y
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

# Utilization of the strips: the top's cells with the scan swap counted, taps
# and memories, over the core outside the partitions' band
set cell_area 0.0
set tap_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $chan_master} continue
  if {[regexp {^DFFHQN(x[0-9]_ASAP7_75t_[RL])$} [$master getName] -> twin]} {
    set master [[ord::get_db] findMaster SDFH$twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } elseif {[$master getName] eq $tap_master} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set strip_area [expr {$die_width * ($die_height - 2 * $core_margin - $partition_height)}]
puts [format "floorplan: strips %.1f um2, utilization %.1f%% (cells %.1f, taps %.1f, memories %.1f um2)" \
  $strip_area [expr {100 * ($cell_area + $tap_area + $memory_area) / $strip_area}] \
  $cell_area $tap_area $memory_area]

save_stage $build/2_floorplan.odb
