# ctt_top settings, by stage of the flow
set design ctt_top
set macro_names {fakeram7_256x32 fakeram_256x64}
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/ctt_top"}]
set views [expr {[info exists ::env(CHAN_VIEWS)] ? $::env(CHAN_VIEWS) : "build/chan_views"}]
set threads [expr {[info exists ::env(CORES)] ? $::env(CORES) : 8}]

source [file dirname [info script]]/../scripts/libraries.tcl
source [file dirname [info script]]/../scripts/stage.tcl
set_thread_count $threads

# Partition views: the abstract always, the timing views once the partition
# is placed. Without them the partitions are black boxes to the timer.
set chan_master ctt_chan
read_lef $views/ctt_chan.lef
foreach corner $lib_corners {
  if {[file exists $views/ctt_chan_$corner.lib]} {
    read_liberty -corner $corner $views/ctt_chan_$corner.lib
  }
}

# Constraints
set sdc_func $project_root/constraints/ctt_top.func.sdc

# Floorplan
# The partitions stand in a row, R0, with channels of at least 10 um. Each
# partition's origin sits on the M5 track pitch, so its pins and the top's
# pins under them share tracks, and the channel grows by less than one pitch.
set channel_width 10.0
set partition_grid 0.048
# The strips take 66 um of the die height, as the partition's outline assumes
# for a 2.5:1 die: 5.94 um in the south for the host-port buffers and 59.94 um
# in the north for the memories, the clock trunk and the top logic.
set south_strip 5.94
set north_strip 59.94
set core_margin 1.08
set site_width 0.054
# Rows stop 2.16 um short of a memory's sides for its pin escapes, and 0.54 um
# above and below it and the partitions.
set macro_halo_x 2.16
set macro_halo_y 0.54
# Memories clear the partition's north pins by this much
set memory_pin_clearance 4.32
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# Pins
set pin_pitch 0.192
set pin_length 0.48

# Power grid
# M1 and M2 rails and M5 straps in the strips as in the partition, then M6
# and M7 over the whole die. M6 lands on the partitions' M5 straps.
set rail_strap_width 0.12
set rail_strap_pitch 5.4
set rail_strap_offset 1.08
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 2.7
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 5.4
# Reach of the band without M5 or M6 straps at the partitions' north pin
# edge, below it and above it
set pin_band_below 1.08
set pin_band_above 2.16

# Placement
set place_density 0.55
set place_padding 1

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25
# Extracted slews on the long nets to the partitions came out up to 40% over
# the 320 ps limit that repair had met on global-route estimates
set route_slew_margin 40

# Clock tree
# The H-tree and the trees below its taps use LVT buffers, as the
# partition's trees do, so that both levels track across corners. At SS a
# buffer stage costs about 40 ps and 100 um of M5 about 25, so the H-tree's
# runs (135 um to a branch, 113 um to a leaf) get no repeaters.
set clock_tree_buffer BUFx16f_ASAP7_75t_L
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_repeater_distance 150
# Delay stages for the balance, the last one sized to close the gap
set clock_delay_cell BUFx4_ASAP7_75t_L
set clock_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
# Leaves below the top's clock gate: reach of a leaf buffer, and the delay
# stage that evens them out, with its delay at SS until measured
set clock_leaf_reach 40
set clock_leaf_delay_cell BUFx2_ASAP7_75t_L
set clock_leaf_stage 18
# Each memory's clock buffer hangs on one of the register tree's nets near it
set clock_memory_buffer BUFx12_ASAP7_75t_L
set memory_clock_candidates 4
set hold_margin 10
set repair_passes 20

# Finishing
# Fill in both thresholds: a row's fill follows the threshold of its cells
set filler_cells {}
foreach vt {R L} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
