ctt_chan routing, ECO and sign-off
==================================

The partition went from the balanced tree (runs/ctt_chan_cts.rst) through global routing with setup repair on its parasitics, detailed routing, an ECO on the routed database, fill and GDS (``make chan-gds``). Each database was then judged by a whole ``signoff run signoff/ctt_chan.toml``.

Routing
-------

Global routing left no overflow and no congestion report. On its parasitics setup read -40.9 ps (85 endpoints, u_record_pipe.early_state[0]), and repair on them ended at +6.6 ps (u_allocator.treq_tag[4]) after 18 minutes, most of it in incremental rerouting. The kit has no antenna rules and no diode cell, so the antenna step found nothing (ANT-0002, 0 net violations). Detailed routing took 33 minutes on 8 threads and left one marker, which no later pass has cleared::

   violation type: Metal Spacing
       srcs: inst:u_record_pipe.u_bank_a.u_ram net:u_wheel.read_data\[0\]
       bbox = (10.4960, 44.1600) - (10.6130, 44.2080) on Layer M4

First sign-off run
------------------

The routed database before any ECO met setup at every corner in both modes (+0.3 ps at SS) and passed placement, grid, LVS, equivalence, crossings, power, IR drop and DRC. It missed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, hold at FF and TT
     - -5.6 ps, blk_rst to u_clock_ctrl.block_reset
     - the port's 0 ps minimum delay against a register near the pin
   * - electrical, slew at SS
     - 46 pins, 360 ps against 320
     - fanout nets that met the limit on the flow's parasitics; sign-off gives the cut layers the platform's via resistances (17.2 ohm on V1 to V3), which the flow's extraction left at zero
   * - clocks, clock slew at TT
     - 84 ps against 60, 9 pins
     - the last clk_root balancing stage (RVT BUFx4) drives ten registers spread over the partition, a lockup latch among them
   * - routing
     - 1 marker
     - the M4 spacing marker above

ECO
---

The ECO stage (flow/ctt_chan/eco_hold_list.tcl and eco.tcl) first extracts the routed database as sign-off does, with the via resistances, and lists every endpoint with less than 5 ps of hold slack at the fast corner alone (3 endpoints). A session of the slow corner then repairs slew and load with a 15% margin (7 buffers on 4 nets), puts one delay cell ahead of each listed endpoint, upsizes the two last clk_root balancing stages to LVT BUFx12, places only new and resized cells, destroys the wires of the 21 nets that changed and of the net with the marker, and reroutes them (33 minutes, since the router's pin access runs over the whole partition).

The flow's own extraction first read the parasitics straight from extract_parasitics. The timer did not see them at the fast corner, and the hold list then held 192 endpoints that sign-off passed (for example wd_in[23] of bank A at -20.9 ps, +13.0 ps with the SPEF read back). The SPEF is now written and read back in every session that extracts.

Second sign-off run
-------------------

On the ECO's database the hold, slew and clock-slew misses are gone, but setup at SS now misses by 21.7 ps on two endpoints (u_record_pipe.lookup_index[0] to early_state[1]), and a scan input misses hold by 5.1 ps at FF (scan_in[1] to u_tag_state.slot[231][2]/SI). The marker remains. The whole run's figures are in runs/signoff.csv and the README. A second ECO round with setup repair on the sign-off parasitics is the next step; it was not run.
