# ctt_chan settings, by stage of the flow
set design ctt_chan
set macro_names {fakeram_256x64 fakeregfile_128x64}
set build [expr {[info exists ::env(CHAN_BUILD)] ? $::env(CHAN_BUILD) : "build/ctt_chan"}]
set threads [expr {[info exists ::env(CORES)] ? $::env(CORES) : 8}]

source [file dirname [info script]]/../scripts/libraries.tcl
source [file dirname [info script]]/../scripts/stage.tcl
set_thread_count $threads

# Constraints
set sdc_func $project_root/constraints/ctt_chan.func.sdc
set sdc_shift $project_root/constraints/ctt_chan.shift.sdc

# Floorplan
# The core holds cells, taps and macros at 52%. Partitions stand in a row
# under the top strip of the 2.5:1 die, so a partition's height follows its
# width: height = (4 x width + 3 x 10 um channels) / 2.5 - 66 um of strips.
set core_utilization 0.52
set die_height_per_width 1.6
set die_height_offset -54.0
# 2.16 um is a whole number of rows (0.27) and of M4 and M5 tracks (0.048)
set core_margin 2.16
set macro_halo 2.16
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R
# Room for hold buffers and pin escapes along each memory's pin edge
set pin_keepout_width 5.4
set pin_keepout_density 50

# Pins
set pin_pitch 0.192
set pin_length 0.48

# Power grid
set strap_width 0.12
set strap_pitch 5.4
set strap_offset 1.08

# Placement
set place_density 0.62
set place_padding 1
# Repair before the tree to 50 ps: the 5% derate on about 450 ps of clock
# latency costs up to 45 ps where launch and capture branches part early
set setup_margin 50

# Scan
set scan_chains 2

# Clock trees and hold
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set hold_margin 10
set repair_passes 20

# Routing (M1 is left to pin access)
set signal_layers M2-M5
set clock_layers M4-M5
set route_adjustment 0.25

# Finishing
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
