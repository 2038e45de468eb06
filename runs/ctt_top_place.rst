ctt_top placement against the placed partition
==============================================

This run took ctt_top from synthesis through detailed placement (``make top-place``), with the partitions bound to views written from the partition's placed database (``build/ctt_chan/3_place.odb``, an outline of 118.48 x 135.81 um). The die came out at 503.98 x 201.69 um (2.50:1) with channels of 10.020 um. Three things had to change on the way, found on an earlier pass against the partition's globally placed database.

Power grid channels
-------------------

The first pass against the partition's real outline stopped in the grid:

::

   [WARNING PDN-0178] Remaining channel (127.0620, 96.6510) - (185.9760, 97.7490) on M2 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The partition's top edge fell on a row boundary, so two rows of the north strip lay right on the partitions. tapcell cut rows a halo short of the memories but not of the partitions, and the partitions' obstructions kept the M5 straps off those rows, so their rails had nothing to land on. The floorplan now removes every row within 0.54 um of the partitions' band, and the partitions' macro grid has no halo. The grid then builds with both nets in one piece.

Partition model without its gated clocks
----------------------------------------

write_timing_model relates every arc to a clock port. The partition's clk_core, clk_half and clk_qtr are generated clocks on its gate outputs, so the first model kept arcs on 6 of its 459 pins, all of them clk_root ports. We now delete the generated clocks in the view session, so clk_root reaches those registers through the gates and every used port gets an arc. The model then carried the gates' own delay into an unbuffered clock net, which the timer keeps even on an ideal clock:

::

   timing_type : max_clock_tree_path;
   cell_rise(scalar) { values("9319.36914"); }

At the top this showed as a clock-to-output of -9,083 ps on fn_req_valid. Until the partition has its tree, the view session sets the gates' clock arcs to zero. The table compares the two passes on the globally placed database.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - top power grid on the real outline
     - PDN-0179
     - built, VDD and VSS connected
   * - partition pins with arcs
     - 6 of 459
     - 349 of 459 (the rest are unused bits, test, clock and supply)
   * - max_clock_tree_path of the model
     - 9,319 ps
     - 0 ps
   * - fn_req_valid clock to output at the top
     - -9,083 ps
     - 225 ps

Results
-------

Placed timing is at SS with 5% OCV, ideal clocks and placement parasitics. The partition figures rest on its placed model and the memories on typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack (ps)
   * - top registers and north ports on clk_root (half_phase)
     - +148.9
   * - top registers on clk_half
     - +276.9
   * - top to partition, north (blk_rst)
     - +654.5
   * - partition to top, north (sts_lost)
     - +611.6
   * - hN_cpl_* into the partition
     - +170.3
   * - partition to hN_treq_phase
     - +2.1
   * - hN_treq_valid into the partition
     - -884.1
   * - partition to hN_treq_tag, hN_treq_ready
     - -307.1
   * - hN_treq_desc into the partition
     - -30.7
   * - hold at FF, every path
     - +18.1

All 134 failing endpoints are tag-request ports, and all fail on the model. It ties the partition's clk_half ports to clk_root, so the top gives them one clk_root cycle where the hardware has two. treq_valid also meets a clk_root wake register, and the model merges both setups into one arc of about 950 ps. The top's own part of a host port is small: at most 73 ps from an input port to the partition pin and 42 ps from the partition pin to an output port, inside the 80 ps that the partition's budgets leave.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top cells after placement
     - 18,953 (2,699 um2), with 3,938 taps and end caps
   * - north strip, 58.86 um high
     - 16.3% utilization
   * - south strip rows, 4.86 um high
     - 4.3% utilization
   * - port buffers
     - 863 in, 551 out (clk_root and two tied outputs have none)
   * - scan
     - 3,232 flops in two chains of 1,616, one lockup latch

Not checked
-----------

Clock trees, routing and the grid's drop were not run, so clock latency, congestion and IR are open. The tag-request ports are not timed at their real period through the model, so the top's boundary timing there is only a bound, and flat timing across both levels was not run. The shift mode was not timed at the top.
