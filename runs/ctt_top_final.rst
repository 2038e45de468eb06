ctt_top on the routed partition
===============================

The top was synthesized again on the current RTL, bound to views written from the routed partition (before its ECO, runs/ctt_chan_route.rst), and taken through floorplan, placement, its own H-tree, routing, fill and GDS with the routed partition's layout in its four places. ``signoff run signoff/ctt_top.toml`` then judged it on the views written after the partition's ECO, and the project's flat timing and clock report read both levels' sign-off outputs.

Cause and fix
-------------

The first synthesis stopped at the floorplan::

   Error: floorplan.tcl, 165 port h0_treq_tag[8] has no place in the pin plan

The fixed tag bits [9:8] no longer come from the partition, so no partition pin placed them. They now follow the host's last south pin.

At global route the treq_tag outputs read -404.9 ps (36 endpoints). The multicycle paths between the partitions' clk_half ports and the top's clk_half named the partition's output pins with -from, but a path through a partition's view starts at its clock pin, so they matched nothing there. Named as through points, the same paths read +132.7 ps on the final database, and sign-off met every setup and hold item in both modes at SS, TT and FF.

Detailed routing held about fifty spacing markers on M5 and M6 from its eleventh iteration on, at three to four minutes an iteration on the loaded machine, so the stage now stops at the twenty-fourth (53 markers, all along the partitions' north edge, between the top's VDD straps and the signal wires that drop to the partition pins).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route
     - clk_root +48.8 ps, clk_half +6.3 ps after repair
   * - detailed route
     - 53 markers after 24 iterations (64 minutes on 6 threads)
   * - setup and hold, sign-off, top on the partition's views
     - met at every corner in both modes
   * - flat timing, func
     - SS: -21.7 ps in each partition's clk_core, every other clock met; FF: met, hold +1.7 ps at worst
   * - insertion from the block pin, SS
     - clk_core 512.5 ps, clk_half 544.5 ps, clk_qtr 508.5 ps
   * - skew, block, SS
     - clk_core 79.6 ps, clk_qtr 73.6 ps, clk_root 83.5 ps, clk_half 137.2 ps (the top's clk_half registers spread over 98 ps)
   * - crossing registers, SS
     - 88.7 ps partition to top clk_half, 112.5 ps top to partition clk_half, every partition pair under 74 ps
   * - scan shift
     - every chain at the block pins passes
   * - sign-off, other checks
     - DRC 14 markers at the router's markers (M5.S.2, M6.S.1), LVS clean, IR drop 1.93%, power 125.7 mW, mutants 27 of 30 and 18 of 20, coverage 100% of lines and branches, rtl and equivalence proved; verdict FAIL on routing, drc, clocks, constrained and levels

Not checked
-----------

Shift-mode hold in flat timing and the shift-mode clock figures: with test_mode held at 1, OpenSTA gives each gated clock 0 ps of source latency, and the scripts stop there rather than report it. The partition's views carry no shift-mode arcs, so scan_out[9:2] are unconstrained at the top.
