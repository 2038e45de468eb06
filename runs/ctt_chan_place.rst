ctt_chan placement
==================

This run took ctt_chan from synthesis through the floorplan, scan swap, power grid, global placement, scan stitch, placement repair and detailed placement (``make chan-place``), and read its setup timing at SS with scan flops, clock gates, 5% OCV, the typical-only memories derated by 10%, and the setup uncertainties of the functional SDC. Clocks are ideal at this stage and parasitics are placement estimates.

.. image:: ctt_chan_place.png
   :alt: placed ctt_chan with bank A and the wheel RAM in the west, bank B in the east and the M5 straps

Design
------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - synthesized cells
     - 47,092 (4,984 of them buffers, which the floorplan removes)
   * - synthesized area
     - 7,300.6 um2, of which the three memories take 1,655.2 um2
   * - flip-flops
     - 7,197, all swapped for SDFHx1 (+0.073 um2 each)
   * - cells after the scan swap
     - 5,806.4 um2
   * - die and core
     - 117.02 x 133.38 um and 112.70 x 129.06 um (2.16 um margins)
   * - utilization
     - 51.9% after the scan swap (cells, taps and the 1,685.4 um2 of memory outlines), 53.0% after global placement and stitching
   * - scan chains
     - 3,598 and 3,599 flops, 3 lockup latches

Cause and fix
-------------

The first placements missed the ``treq_phase`` output by 40 to 66 ps and kept clk_core at 3 to 11 ps. The worst clk_core paths began at scan flops with 100 to 170 ps of clock-to-output, because the repair commands could not size or swap the threshold of a scan flop: all SDF* cells were in the don't-use list, which only synthesis needs. Only the falling-edge scan flops stay barred now. That alone took ``treq_phase`` from -66 to -10 ps (the shared phase flop became SDFHx4 LVT).

Repair also stopped at 0 ps, although the derate on the clock tree will take up to 45 ps from paths whose launch and capture branches part near the root (5% early and late on about 450 ps of latency). Repair now works to a 50 ps margin before the tree, which moved 11 endpoints and cost 5 buffers and 17 resized cells.

Synthesis with the flow's "area" ABC script, which maps for delay with buffering and sizing, placed 7 ps faster on clk_core than the "speed" script, with 2% less cell area and 30% less synthesis time, so the partition uses it.

``treq_phase`` still fails. Synthesis merges the RTL's treq_phase register with ``u_clock_ctrl.phase_count[0]``, which has the same input, so the port is driven from the clock control by the gates. The wire and buffers to the south pin then take 70 ps of the 121 ps that the 1,020 ps output budget leaves on clk_root::

   0.0    0.0 ^ u_clock_ctrl.phase_count[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
  52.5   52.5 ^ u_clock_ctrl.phase_count[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
  10.5   63.0 v _49638_/Y (INVx4_ASAP7_75t_L)
   0.6  132.5 v treq_phase (out)
-1020.0 121.2   output external delay
          -11.3   slack (VIOLATED)

A flop of its own at the south pin gives about 90 ps, so the fix belongs in the RTL (a register that synthesis can't merge with the counter).

Results
-------

Runs A to D used one snapshot of the RTL; the last row is the current RTL with all the changes. WNS is in ps at SS; TNS equals the clk_root WNS in every row, since ``treq_phase`` is the only failing endpoint.

.. list-table::
   :header-rows: 1

   * - run
     - ABC script
     - scan flops in repair
     - repair margin
     - clk_root
     - clk_core
     - clk_half
     - clk_qtr
     - cells after swap (um2)
   * - A
     - speed
     - fixed
     - 0
     - -39.5
     - 3.1
     - 123.8
     - 140.0
     - 5,917.5
   * - B
     - area
     - fixed
     - 0
     - -66.2
     - 10.7
     - 117.8
     - 116.5
     - 5,800.8
   * - C
     - area
     - sized
     - 0
     - -10.2
     - 10.7
     - 117.8
     - 116.5
     - 5,800.8
   * - D
     - area
     - sized
     - 50 ps
     - -15.9
     - 51.4
     - 117.8
     - 116.5
     - 5,800.8
   * - current RTL
     - area
     - sized
     - 50 ps
     - -11.3
     - 63.0
     - 90.0
     - 114.7
     - 5,806.4

On the current RTL the paths within 150 ps of failing fall into these groups:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst slack (ps)
     - cause
   * - ``u_clock_ctrl.phase_count[0]``
     - ``treq_phase``
     - 1
     - -11.3
     - merged port register, far from its pin
   * - ``u_record_pipe.lookup_index``
     - ``u_record_pipe.update_passed``
     - 21
     - 63.0
     - the index register drives 14 loads of the 256-way state muxes (170 ps clock-to-output on SDFHx3)
   * - ``u_matcher.cpl_slot``
     - ``u_tag_state.copy``, ``state``
     - 133
     - 63.5
     - decode of the write to 256 copy and state flops in the cycle of the compare
   * - ``u_matcher.cpl_slot``
     - bank address
     - 19
     - 74.4
     - copy flop read, grant and address in one cycle
   * - ``u_event_queue.read_pointer`` (clk_half)
     - ``u_record_pipe.candidates`` (clk_core)
     - 31
     - 78.2
     - free entries counted from the queue pointers and used by the scanner in the same clk_root period
   * - ``cpl_valid``
     - clk_core gate enable
     - 2
     - 80.4
     - the planned wake path

Global routing of an earlier placement had no overflow (28% of the M2 to M5 resources) and read about 20 ps worse than the placement estimate.

Not checked
-----------

Hold, clock skew and insertion (no tree yet), the shift mode's timing, routed parasitics and the fast corner were not looked at in this run. The memories' timing rests on their typical views, so figures through them are estimates. The placer raised the density target of 0.62 to the 0.65 that the cells need of the free rows (0.67 after its timing pass), so the setting had no effect.
