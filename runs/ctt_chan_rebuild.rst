ctt_chan rebuilt from synthesis
===============================

The partition was built again from an empty build folder on the flow of commit 937fde7 (``make chan-final chan-gds`` at 8 threads): the allocator's credit fix (fe19002), the register names kept in synthesis (runs/ctt_chan_synth_names.rst) and the wheel RAM one halo above record bank A. Three stages needed a change on the way, each described below with its tool lines. The sign-off of this layout is the partition's run of the release (runs/release.rst).

Figures are the stages' own reports at SS (setup) and FF (hold), 5% derate, with placement, global-route or extracted parasitics as the stage has them (build/ctt_chan/reports).

.. list-table::
   :header-rows: 1

   * - stage
     - clk_root (ps)
     - clk_core (ps)
     - clk_half (ps)
     - clk_qtr (ps)
     - router markers
   * - 3_place, ideal clocks
     - +3.3
     - +54.8
     - +51.7
     - +91.5
     - not routed
   * - 4_cts, after repair
     - -26.2 (2 endpoints)
     - +37.1
     - +11.0
     - +18.6
     - not routed
   * - 5_grt, before repair
     - -42.5
     - -33.5 (112)
     - -38.8 (8)
     - -3.7 (5)
     - not routed
   * - 5_grt, after repair
     - -16.1 (1)
     - +15.4
     - +15.9
     - +5.4
     - not routed
   * - 5_route
     - not timed
     - not timed
     - not timed
     - not timed
     - 0
   * - 5_eco, first ECO (flow's extraction)
     - +0.5 (worst of all clocks)
     - not read
     - not read
     - not read
     - 40; hold +2.2 at FF
   * - 5_eco2, second ECO (flow's extraction)
     - +1.0
     - +33.4
     - +57.8
     - +21.6
     - 0; hold +8.7 at FF

The gap between the wheel RAM and bank A took the router's last marker of the earlier layouts away: 5_route ended with none.

Clock gate enable at the end of a port's buffer tree
----------------------------------------------------

After the tree, the worst path was the wake path from the input port cpl_valid to the enable of the clk_core gate, which is timed against the gate's clock pin (131 ps from clk_root) while the port budget counts from the mean clk_core arrival at the registers (391 ps). Repair had hung cpl_valid's 38 loads on a tree of slew buffers, and the gate's enable cone sat at its far end::

   cpl_valid (in)          1036.2
   input4769/Y  BUFx16f    1074.0
   load_slew1384/Y BUFx16f 1132.2
   load_slew1382/Y BUFx10  1175.4
   _82208_/Y INVx1         1204.1
   _82209_/Y NAND2x1       1234.1
   u_clock_ctrl.u_core_gate.u_icg/ENA  required 1219.6, slack -16.1 (5_grt, after repair)

Repair at the clock tree and global-route stages resized the cone but could not move it. The first ECO (flow/ctt_chan/eco.tcl) now moves every load pin of a gate's enable cone that hangs on an input port's buffer tree to the net of the port's first buffer. On the 4_cts database with placement parasitics the same path went from -16.3 to +85.2 ps; in the ECO the move was::

   gate enable: u_clock_ctrl.u_core_gate.u_icg cone pin _82208_/A from net1382 to net4769

and the path no longer appears among the worst of clk_root after it.

Router stop on a pin without access
-----------------------------------

The first ECO stopped 12 minutes into detailed routing::

   [ERROR DRT-1231] Pin u_event_queue.entries\[7\]\[21\]$_DFFE_PP_/SE does not have access point

The pin's net (net5186, a scan-enable leaf with 48 loads) was not one that the ECO had changed. The ECO's routing (flow/scripts/eco_route.tcl) now catches this stop, takes away that net's wires and routes again from the kept guides, up to six times::

   eco route: u_event_queue.entries\[7\]\[21\]$_DFFE_PP_/SE has no access point, the wires of net5186 go too (attempt 1)

The second attempt routed, but left 40 markers (19 shorts, 12 end-of-line keep-outs, 6 spacing, 3 others), on the two upsized clk_root balancing buffers' nets (20), on net4769 that the gate enable moved to (14) and on a few nets beside them. The second ECO reroutes the nets of every marker of the first, and ended with none.

Setup repair stopped in the second ECO
--------------------------------------

The second ECO's setup repair (margin 20 ps on the flow's extraction) stopped at once::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_clock_ctrl.treq_phase$_SDFF_PP0_/QN' and net '_01177_' at grid (66975, 46455): found route to 1 pins, expected 2

The net's global route, as the first ECO left it, reaches only one of its two pins. The stage now tries again without buffering and cloning, which stopped the same way, and goes on without setup repair::

   eco: setup repair stopped (RSZ-0074), again without buffering and cloning
   eco: setup repair stopped again (RSZ-0074), none this round
   eco: round 1, 18 delay cells, 58 nets rerouted
   eco: round 1, setup 1.0 ps (slow), hold 8.7 ps (fast), 0 endpoints under 8.0 ps, 0 router markers

The partition therefore meets setup at SS by only 1.0 ps on the flow's extraction, at the output treq_phase (clk_root), against the 20 ps that the stage aims for. On the earlier layout the flow's extraction and sign-off's agreed within 1 ps at SS (runs/ctt_chan_eco.rst). Rebuilding the net's global route before repair (destroying its guides and routing it again incrementally) is the next step; it was not tried in this run.
