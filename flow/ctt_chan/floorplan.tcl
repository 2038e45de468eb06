# ctt_chan floorplan: outline, memories, rows, taps, keep-outs and pins
source [file dirname [info script]]/settings.tcl

read_verilog $build/synth.v
link_design $design
set_dont_use $dont_use_cells
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Synthesis buffers go; repair after placement puts back what timing needs
remove_buffers

# Area after the scan swap, where every flop becomes its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]_ASAP7_75t_[RL])$} [$master getName] -> twin]} {
    set master [[ord::get_db] findMaster SDFH$twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline, frozen since RTL freeze: 2,084 sites by 477 rows of core inside
# the margin, 116.86 x 133.11 um. The plan derives it from 52% utilization
# and the row of partitions on the 2.5:1 die.
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [microns [$tap getWidth]]
set row_height [microns [$tap getHeight]]
set site_width 0.054
set core_width [expr {2084 * $site_width}]
set core_height [expr {477 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2 after scan swap, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]

# Memories
# Both record banks sit on the south edge in the corners with their pins facing
# the matcher between them: bank A in the west, bank B in the east. The wheel
# RAM stands on bank A with its pins facing east.
set banks [instances_of fakeram_256x64]
set wheels [instances_of fakeregfile_128x64]
if {[llength $banks] != 2 || [llength $wheels] != 1} {
  error "expected two fakeram_256x64 and one fakeregfile_128x64, found [llength $banks] and [llength $wheels]"
}
lassign $banks bank_a bank_b
set wheel [lindex $wheels 0]

# The orientation that turns a memory's signal pins to the east or the west
proc facing {inst side} {
  set master [$inst getMaster]
  set west 0
  set east 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set box [$mterm getBBox]
    if {[$box xMin] + [$box xMax] < [$master getWidth]} { incr west } else { incr east }
  }
  set native [expr {$west > $east ? "west" : "east"}]
  return [expr {$native eq $side ? "R0" : "MY"}]
}

set bank_master [$bank_a getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set bank_b_left [expr {floor(($core_right - $bank_width) / $site_width) * $site_width}]

place_macro -macro_name [$bank_a getName] -location [list $core_left $core_bottom] -orientation [facing $bank_a east]
place_macro -macro_name [$bank_b getName] -location [list $bank_b_left $core_bottom] -orientation [facing $bank_b west]
# The wheel RAM's lowest pin lies 48 nm above its bottom edge, too close to
# bank A's obstruction for any wire on it if the two abut. A gap of one halo
# (a whole number of rows and of M4 tracks) keeps the pin's tracks usable.
place_macro -macro_name [$wheel getName] -location [list $core_left [expr {$core_bottom + $bank_height + $macro_halo}]] \
  -orientation [facing $wheel east]
foreach macro [list $bank_a $bank_b $wheel] {
  $macro setPlacementStatus FIRM
}

# Rows stop a halo short of every memory; taps and end caps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Partial keep-out along each memory's pin edge
foreach macro [list $bank_a $bank_b $wheel] {
  set box [$macro getBBox]
  set low [microns [$box yMin]]
  set high [microns [$box yMax]]
  if {[$macro getOrient] eq [facing $macro east]} {
    set near [expr {[microns [$box xMax]] + $macro_halo}]
    set far [expr {$near + $pin_keepout_width}]
  } else {
    set far [expr {[microns [$box xMin]] - $macro_halo}]
    set near [expr {$far - $pin_keepout_width}]
  }
  create_blockage -region [list $near $low $far $high] -max_density $pin_keepout_density
}

# Pins
# Signal pins sit on M5 tracks along the north and south edges.
proc place_pin_row {ports start pitch y} {
  global pin_length
  set x $start
  foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length] -placed_status
    set x [expr {$x + $pitch}]
  }
}

# The bits of a bus port, in order, as the netlist has them
proc bus {name} {
  set block [ord::get_db_block]
  set bits {}
  for {set i 0} {[$block findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
    lappend bits "$name\[$i\]"
  }
  if {![llength $bits]} {
    error "no bus port $name"
  }
  return $bits
}

proc track_x {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

set south_y [expr {$pin_length / 2}]
set north_y [expr {$die_height - $pin_length / 2}]
set middle [expr {$die_width / 2}]

# South: headers, then host reset and tag requests, then contexts, centred
# between the two banks and in that order from west to east
set south [concat cpl_valid [bus cpl_hdr] host_rst_n treq_valid [bus treq_desc] \
  treq_ready [bus treq_tag] treq_phase ctx_valid [bus ctx_data]]
set banks_gap [expr {$bank_b_left - $core_left - $bank_width - 2 * $macro_halo}]
set south_pitch [expr {min($pin_pitch, floor($banks_gap / [llength $south] / 0.048) * 0.048)}]
if {$south_pitch < 0.096} {
  error "[llength $south] south pins don't fit in the [format %.1f $banks_gap] um between the banks"
}
set south_width [expr {[llength $south] * $south_pitch}]
place_pin_row $south [track_x [expr {$middle - $south_width / 2}]] $south_pitch $south_y

# North: clk_root in the middle, test, configuration and lookups to the west,
# block reset and events to the east
set north_west [concat [bus scan_in] [bus scan_out] test_mode scan_en \
  [bus cfg_tick_divider] [bus cfg_quarantine] sts_idle sts_lost \
  fn_req_valid [bus fn_req_tag] [bus fn_req_func] fn_credit \
  fn_rsp_valid [bus fn_rsp_tag] [bus fn_rsp_timeout] fn_rsp_untimed]
set north_east [concat blk_rst ev_valid ev_ready [bus ev_data]]
set clock_x [track_x $middle]
place_pin -pin_name clk_root -layer M5 -location [list $clock_x $north_y] -pin_size [list 0.024 $pin_length] -placed_status
place_pin_row $north_west [expr {$clock_x - ([llength $north_west] + 1) * $pin_pitch}] $pin_pitch $north_y
place_pin_row $north_east [expr {$clock_x + 2 * $pin_pitch}] $pin_pitch $north_y

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

# Utilization: cells, taps and macros over the core, with the scan swap counted
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set tap_area [expr {$tap_area + $tap_width * $row_height}]
  }
}
puts [format "floorplan: utilization %.1f%% (cells %.1f, taps %.1f, macros %.1f, core %.1f um2)" \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}] \
  $cell_area $tap_area $macro_area [expr {$core_width * $core_height}]]

save_stage $build/2_floorplan.odb
