ctt_top closure on the routed partition's views
===============================================

The top was built again from synthesis to GDS on the views of the routed partition (after its ECO), with four changes: a balanced tree below the top's clk_half gate, timing views of the partition in shift mode with budgets on every scan output, a power grid that keeps off the partitions' north pin edge, and sign-off of shift on the shift views. The figures come from one pass of ``make top-gds`` at commit ae18c2a, then ``signoff run signoff/ctt_top.toml --only slack,clocks,constrained,routing,electrical,ir,corners,sdc,exceptions,grid``, ``make clock-report`` and ``make flat-timing`` on that run's outputs and on the partition's last sign-off outputs. Commit d611e74 changed the clock tree again after that pass, and was judged only at the clock tree stage (see the last section).

Clock tree below the top's gate
-------------------------------

The tree builder balances the tree below the gate by its levels, not by its wires. On the placed top of the last run its 325 leaves came out 56 ps apart at the clock tree stage, before the balance (370.7 to 427.1 ps from the clock pin, the leaves at the west end of the strip late), and one leaf drove a register across the log (u_log.u_buffer3.ev_ready), which sign-off then read as the 86.4 ps clock slew. The balance step also aimed the top's registers at the partition view's latest insertion rather than at the partition's own clk_half registers.

The views now come with each partition clock's mean arrival at its registers (ctt_chan_CORNER.clocks, 294.0 ps for clk_half and 253.2 ps for clk_root at SS from the partition's clk_root pin). After the tree is built, a register more than 40 um from its leaf moves to the nearest leaf, the gate and the clk_root tap are balanced against the partitions' clk_half and clk_root arrivals, each memory's clock buffer counts as a leaf, and every leaf that is early by more than half a stage against the partitions' clk_half arrival gets a BUFx2 ahead of it, pass by pass::

   leaves: 328 below the gate, 4 registers moved to a nearer leaf
   leaves: pass 1, 447.4 to 555.2 ps against 535.5, 249 early
   leaves: pass 6, 527.8 to 554.6 ps against 535.5, 0 early

The first pass on the new placement also showed the east half of the H-tree 20 ps behind the west half::

   branches: clock_branch_west 223.66225400000002 clock_branch_east 244.193016
   branches: clock_branch_west 244.5815735 clock_branch_east 243.5961455

The tree builder moves the tap and the gate to the middle of their trees, and on the root net their wires then loaded the east branch more than the west one. At ae18c2a a delay stage ahead of the early branch evens the two out. d611e74 puts the tap and the gate back beside the root instead, and keeps the stage only for what is left.

On the routed top the tree below the gate still spreads more than the clock tree stage showed. Read on the sign-off parasitics at SS, the means of the 333 leaves run from 488.2 to 525.4 ps (late arrivals), in two groups around 500 and 517 ps, so they lie 37 ps apart against 27 ps at the clock tree stage. The crossings between the top's clk_half and the partitions' now meet the limit, while the skew of clk_half across the block is still 8 ps over:

::

   clock_skew         flat func SS block clk_half                         108.2       <= 100  FAIL
   crossing_arrivals  flat func SS top clk_half to partition clk_half         81.0 <= 100 (136 pairs)  pass
   block clk_half     108.2  u_log.u_buffer0.entries[112]$_DFFE_PP_/CLK late, u_chan3/u_allocator.insert_valid$_SDFF_PP0_/CLK early

The widest pair is the top's latest leaf against the partition's earliest clk_half register. The other side of the window has room: the partitions' latest clk_half register against the top's earliest sink reads 93.4 ps before the common path's credit, against 116.5 ps here. With the leaves as spread as they are now, the block figure would come to about 97 ps if the top sat 12 ps earlier, at the middle of the partitions' clk_half window rather than at their mean, and lower again if the leaves were trimmed on extracted parasitics.

Scan outputs and shift views
----------------------------

In func the partitions' views hold test_mode at 0, so their scan_out pins have no arc, and the top's func constraints set no output delay on scan_out[9:2]. The views are now written for shift too (ctt_chan_shift_CORNER.lib), from the partition's shift constraints without the port drivers, one session per mode and corner. In those sessions test_mode is left free: held at 1, OpenSTA passes no rising edge through a clock gate that test_mode holds open, and the model then loses every port behind a gate. The shift views have clock-to-output arcs on scan_out and setup and hold on scan_in, and the func views came out byte for byte as before.

A [[macro]]'s lib is chosen by corner name or role alone, not by mode (``signoff help levels``, ``signoff help settings``), so signoff/ctt_top.toml gives shift corners of its own, SS_shift, TT_shift and FF_shift, with the kit's libraries of SS, TT and FF and the partition's shift views. Each [[mode]] names its corners. The corners check passes (14 items), and the parasitics are the same extraction for both.

The func constraints now set the partitions' scan_out pins to 0, as the partition's own AND with test_mode does, and give every scan_out the 825 ps budget of the north edge's other clk_root output. Shift already had 2.0 ns on every scan_out. Sign-off then found the eight scan outputs that come straight from the partitions without a port buffer, since they now switch in shift::

   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[2], scan_out[3], scan_out[4], scan_out[5], scan_out[6] and 3 more

buffer_ports passes them by. Commit dc676cc gives each a BUFx2 by its port in the placement stage. It was tried through placement only, not in this pass.

Power grid and routing
----------------------

The top's M6 VDD and VSS straps ran at y = 138.64 to 139.31 um, right over the partitions' north pins (M5, 138.57 to 139.05 um), and its M5 straps in the strip began 0.1 um above the pin edge. The router held about fifty markers between those straps and the wires dropping to fn_rsp_* and cfg_* pins. pdn.tcl now lays M5 and M6 obstructions over each partition's north pins, from 2.16 um west of the first pin to 2.16 um east of the last and from 1.08 um below the pin edge to 2.16 um above it, lets pdngen cut its straps around them, and removes them again. The router then ended clean at its fourth iteration::

   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.

The rows in the band keep their rails but lose their straps, so the cells placed there drew their current along the rails, and the worst VDD drop moved there::

   drop/VDD pass 2.459 % (at most 2.5), 17.2 mV at u_regs.idle_hosts[2]$_SDFF_PP0_ (295.353, 141.21)

A placement blockage over the band was tried and dropped. The tapcell stage's end caps already stand in those rows, and check_placement then failed on 40 of them (DPL-0033).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (runs/ctt_top_final.rst)
     - after
   * - top clk_half registers at the clock tree stage, SS estimate
     - 501.8 to 573.9 ps
     - 529.2 to 556.6 ps, partitions' clk_half 533.5 to 537.9 ps
   * - clock slew, sign-off, TT
     - 86.4 ps (u_log.u_buffer3.ev_ready)
     - 34.0 ps (scan_lockup_0_9), limit 60
   * - top clk_half skew, flat, SS
     - 98.3 ps
     - 67.9 ps
   * - clk_half skew across the block, flat, SS
     - 137.2 ps
     - 108.2 ps, limit 100
   * - top clk_half to partition clk_half, flat, SS
     - 112.5 ps
     - 81.0 ps
   * - partition clk_half to top clk_half, flat, SS
     - 88.7 ps
     - 83.6 ps
   * - clk_core, clk_qtr, clk_root skew across the block, flat, SS
     - 79.6, 73.6, 83.5 ps
     - 82.0, 76.1, 78.5 ps
   * - insertion from the block pin, flat, SS
     - clk_core 512.5, clk_half 544.5, clk_qtr 508.5 ps
     - clk_core 525.3, clk_half 525.9, clk_qtr 521.3 ps
   * - scan_out[9:2] in sign-off
     - no output delay in func, unconstrained in both modes
     - budgets in both modes, timed in shift (2.34 ns output setup at SS); no port buffer (dc676cc)
   * - detailed route
     - 53 markers, stopped at iteration 24
     - 0 after iteration 4 (25.7 min of 37.3 for the stage, 4 threads)
   * - static IR drop, worst rail
     - 1.93% (limit then 2%)
     - 2.459% VDD, limit 2.5%
   * - setup and hold, sign-off, func SS/TT/FF
     - +55.4 ps setup, +5.2 ps hold
     - +45.9 ps setup (h1_treq_phase), +5.1 ps hold (FF)
   * - setup and hold, sign-off, shift on the shift views
     - timed on the func views
     - +1,049 ps setup, +5.1 ps hold (FF_shift)
   * - flat timing, func SS, setup
     - clk_half +231.7 ps, clk_root +60.0 ps, partitions' clk_core -21.7 ps
     - clk_half +189.5 ps (scan_in[1] to u_log.u_buffer0), clk_root +12.8 ps (h0_cpl_valid to the partition's core gate), partitions' clk_core -21.7 ps
   * - flat timing, func SS and FF, hold
     - met, +1.7 ps at worst
     - met, +5.1 ps at worst (clk_half at FF)
   * - hold buffers, clock tree stage and global route
     - 1,189 and 1,005
     - 1,227 and 1,222

The clk_root figure of the flat run is the wake path from h0_cpl_valid to the partition's core gate. Both clock arrivals on it moved by about 9 ps, but its data took 307 ps from the port's budget to the gate's enable against 257 ps in the last run, so the top's part of that path (port buffers and wire to the partition pin) is about 50 ps longer after the new synthesis and placement. It was not traced further. The partitions' clk_core miss is the partition's own path (u_record_pipe.lookup_index[0] to early_state[1]), as before.

After this pass
---------------

d611e74 puts the tap and the gate back beside the root after the tree builder, and hangs each memory's clock buffer where its load delays the fewest leaves. On this run's placement the clock tree stage then read the four partition pins within 1.3 ps of each other and the top's clk_half registers from 504.0 to 525.5 ps (mean 515.8) against the partitions' 511.2 to 512.5 ps, with 3 gate stages in place of 5 and 1,124 hold buffers. dc676cc adds the scan output buffers. A second pass with both was started in a build folder of its own on 2 threads and was still routing when this record was written, so neither is judged after routing here.

Not checked
-----------

- Shift in flat timing and in the clock report: OpenSTA still gives every gated clock 0 ps of source latency with test_mode at 1, so both stop with failed figures (setup met, hold not judged). The fix to the timing session is separate work.
- DRC on the final GDS: ``signoff run signoff/ctt_top.toml --only drc --out build/so_drc_1 -j 2`` was started at the end and had not finished.
- Sign-off's lock, function, logic, placement, power, LVS, levels and record checks were not run. Power was run only as the input of the drop.
- The partition's figures are those of its last sign-off run (its SPEF and netlist), not of a new one.
- The pending rows for the router markers, the clock slew and the scan outputs' constraints no longer have anything failing under them, so sign-off fails them until they are removed.

Rebuild on the partition after its second ECO round
---------------------------------------------------

The top was built again from synthesis on the views of the partition after its second ECO round (runs/ctt_chan_eco.rst), with d611e74 and dc676cc in. The clock tree stage then spread the top's clk_half registers from 502.9 to 578.1 ps against the partitions' 511.4 to 512.7 ps, wider than before the closure pass::

   leaves: pass 1, 456.9 to 517.2 ps against 511.7, 321 early
   leaves: pass 4, 503.4 to 573.7 ps against 511.7, 0 early
   top clk_half registers               3547    502.9    517.1    578.1      256.1
   top memories                            5    513.8    524.9    562.0      261.7

The 127 registers later than 540 ps all hung on four leaves below clkbuf_5_26_0_clk_half. That buffer drove one register and 13 leaves. It counted as a leaf of its own, its register was early, and so each pass put a delay stage ahead of it and delayed its 13 leaves with it. Its registers now move to the nearest leaf that drives registers alone before the balance (the tree builder's dummy loads, which have no output net, don't count as buffers). With only that change the same placement gave::

   leaves: 325 below the gate, 2 registers moved to a nearer leaf, 1 buffers with registers and buffers
   leaves: pass 6, 505.8 to 531.1 ps against 514.0, 0 early
   top clk_half registers               3547    507.6    516.8    533.6      257.0
   top memories                            5    509.8    517.2    523.0      258.0

This clock tree stage ran with the committed script on the same placed database at 3 threads, outside make, and its database was put in place with the stage's signature, so the routing that follows starts from it. The first routing of the earlier tree ended with no marker (0 violations after the fifth iteration, 27.6 minutes on 6 threads).
