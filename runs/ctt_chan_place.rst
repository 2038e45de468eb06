ctt_chan placement
==================

These runs took ctt_chan from synthesis through the floorplan, scan swap, power grid, global placement, scan stitch, placement repair and detailed placement (``make chan-place``) and read its setup timing at SS with scan flops, clock gates, 5% OCV, the typical-only memories derated by 10%, and the setup uncertainties of the functional SDC. Clocks are ideal at this stage and parasitics are placement estimates.

.. image:: ctt_chan_place.png
   :alt: placed ctt_chan with bank A and the wheel RAM in the west, bank B in the east and the M5 straps

Design
------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - synthesized cells
     - 46,897, of which 5,062 are buffers that the floorplan removes
   * - synthesized area
     - 7,282.3 um2, of which the three memories take 1,655.2 um2
   * - flip-flops
     - 7,198, all swapped for SDFHx1 (+0.073 um2 each)
   * - cells after the scan swap
     - 5,783.6 um2
   * - die and core
     - 116.86 x 133.11 um and 112.54 x 128.79 um (2.16 um margins)
   * - utilization
     - 51.9% after the scan swap (cells, 51.1 um2 of taps and the 1,685.4 um2 of memory outlines), 53.0% after placement
   * - scan chains
     - 3,599 flops each, 3 lockup latches

Cause and fix
-------------

The first placements missed the ``treq_phase`` output by 40 to 66 ps and kept clk_core at 3 to 11 ps. The worst clk_core paths began at scan flops with 100 to 170 ps of clock-to-output, because repair could not size a scan flop or swap its threshold: every SDF* cell was in the don't-use list, which only synthesis needs. Now only the falling-edge scan flops are barred. That alone took ``treq_phase`` from -66 to -10 ps.

Repair also stopped at 0 ps, although the derate on the clock tree will take up to 45 ps from paths whose launch and capture branches part near the root (5% early and late on about 450 ps of latency). Repair now works to a 50 ps margin before the tree, which took 11 endpoints, 5 buffers and 17 resized cells.

Synthesis with the flow's "area" ABC script, which maps for delay with buffering and sizing, placed 7 ps faster on clk_core than the "speed" script, with 2% less cell area and 30% less synthesis time, so the partition uses it.

``treq_phase`` has 121 ps of the clk_root period after its 1,020 ps budget and the uncertainty. Synthesis had merged its register with ``u_clock_ctrl.phase_count[0]``, which has the same input, so the port was driven from the clock control by the gates, 70 ps of wire and buffers away. The RTL now has a register of its own, but global placement still left it halfway between the counter and the pin (-14.4 ps)::

   0.0    0.0 ^ u_clock_ctrl.treq_phase$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
  53.3   53.3 ^ u_clock_ctrl.treq_phase$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
  12.8   66.3 v _46327_/Y (INVx5_ASAP7_75t_L)
  23.9   94.1 v place4535/Y (BUFx6f_ASAP7_75t_L)
  19.0  113.9 v place2931/Y (BUFx6f_ASAP7_75t_L)
  21.1  135.1 v output4908/Y (BUFx6f_ASAP7_75t_L)
         135.6 v treq_phase (out)
       -14.4   slack (VIOLATED)

After global placement, the cells that drive the pin alone (the inverter and two buffers) are now moved to it and the buffers bypassed, which gave +13.6 ps. The register itself stayed 42 um away, since the gate of its own toggle is a second load on its output, and that wire loaded it with 8.9 fF. The move now takes the register and the gates of its own next state along too (+37.2 ps)::

   0.0    0.0 ^ u_clock_ctrl.treq_phase$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
  50.1   50.1 v u_clock_ctrl.treq_phase$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
  11.7   61.8 ^ _46327_/Y (INVx2_ASAP7_75t_L)
  21.4   83.3 ^ output4908/Y (BUFx6f_ASAP7_75t_L)
          84.0 ^ treq_phase (out)
          37.2   slack (MET)

The chains also snake from the north edge, by the scan pins, down through the first clock domain, and turn at each next one, so a crossing between domains is a short wire. That changed no slack.

Results
-------

Runs A to D used one snapshot of the RTL and E to H the current one. WNS is in ps at SS. TNS is the clk_root WNS where that is negative and 0 elsewhere, since ``treq_phase`` was the only endpoint that failed.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clk_root
     - clk_core
     - clk_half
     - clk_qtr
     - cells after swap (um2)
   * - A
     - ABC "speed" script, scan flops fixed in repair, no repair margin
     - -39.5
     - 3.1
     - 123.8
     - 140.0
     - 5,917.5
   * - B
     - ABC "area" script
     - -66.2
     - 10.7
     - 117.8
     - 116.5
     - 5,800.8
   * - C
     - scan flops sized and swapped by repair
     - -10.2
     - 10.7
     - 117.8
     - 116.5
     - 5,800.8
   * - D
     - repair to a 50 ps margin
     - -15.9
     - 51.4
     - 117.8
     - 116.5
     - 5,800.8
   * - E
     - current RTL, with a treq_phase register of its own
     - -14.4
     - 54.1
     - 54.6
     - 99.5
     - 5,783.6
   * - F
     - inverter at the treq_phase pin, placement's buffers bypassed
     - 13.6
     - 54.1
     - 54.6
     - 99.5
     - 5,783.6
   * - G
     - chains turning at each clock domain
     - 13.6
     - 54.1
     - 54.6
     - 99.5
     - 5,783.6
   * - H
     - treq_phase register and its toggle gate at the pin
     - 37.2
     - 54.1
     - 54.6
     - 99.5
     - 5,783.6

In run H no endpoint fails, and the paths within 150 ps of failing fall into these groups:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst slack (ps)
     - cause
   * - ``u_clock_ctrl.treq_phase``
     - ``treq_phase``
     - 1
     - 37.2
     - the 1,020 ps output budget on clk_root
   * - ``u_record_pipe.alloc_same``
     - ``u_record_pipe``, ``u_tag_state.state``
     - 68 and 289
     - 54.1
     - same-tag forwarding and the write decode of the 256 state entries in one cycle, from a flop with 8 loads (127 ps to its output)
   * - ``u_free_list.read_pointer_next`` (clk_core)
     - ``u_allocator.treq_tag`` (clk_half)
     - 8
     - 54.6
     - the 256-entry free-list read in the clk_root period between a clk_core and a clk_half edge
   * - ``u_matcher.cpl_slot``
     - bank A and B addresses
     - 19
     - 77.3
     - copy flop read, grant and address in cycle 1 of the pipeline
   * - ``u_tag_state.state``
     - ``u_wheel``
     - 43
     - 99.5
     - scanner masks from the state and slot flops

Global routing of an earlier placement had no overflow (28% of the M2 to M5 resources) and read about 20 ps worse than the placement estimate.

Not checked
-----------

Hold, clock skew and insertion (no tree yet), the shift mode's timing, routed parasitics and the fast corner were not looked at in these runs. The memories' timing rests on their typical views, so figures through them are estimates. The placer raised the density target of 0.62 to the 0.65 that the cells need of the free rows (0.67 after its timing pass), so the setting had no effect.

A first clock tree from the stock tree builder, outside these runs, left 360 to 420 ps of skew in each gated domain and the ``cpl_valid`` wake path to the clk_core gate at -297 ps, because the gate's clock pin sits 340 ps ahead of the clk_core registers that the input budget counts from. The tree needs its own script before these margins can be judged.
