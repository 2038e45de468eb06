Shift-mode clocks in the own timing checks
==========================================

Run: ``make flat-timing TIMING_MODES=shift TIMING_CORNERS=FF`` and ``make clock-report`` at commit a769ece, on the sign-off outputs of the ctt_chan run of 873a466 and the ctt_top run of ba6e4c7 (build/checks_dev).

Cause
-----

In shift, test_mode is held at 1 by case analysis, so every ICG has SE at 1. The kit's ICG views put the condition ``ENA + !ENA * SE`` on their CLK to GCLK arcs. OpenSTA then passes no rising edge through the gate, and the generated clocks defined on the gate outputs start at the gate with no source latency. Every gated clock read 0 ps against 150 to 330 ps, and the source-latency guard in scripts/timing_session.tcl stopped the shift sessions. Shift constraints that define only clk_root would not have helped, because the edge is lost in the gate's arc and not in the clock definitions.

Sign-off times these registers, so its shift figures were never at risk. Only the project's own sessions were blind.

Fix
---

The own timing sessions read the sequential views from a run-time copy in which that condition is removed from the ICG arcs (40 arcs a file). The session stops with a failed line if a copy finds no such arc, so a changed kit view can't pass silently.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (shift)
     - before
     - after
   * - gated clock source latency guard
     - FAIL, 0 ps on every gated clock
     - pass
   * - flat hold at FF, worst clock
     - not judged
     - +1.7 ps (u_chan2/clk_core), every clock met
   * - flat setup at FF, worst clock
     - not judged
     - +1,095 ps (path delay group)
   * - insertion from the block pin at SS (clk_core, clk_half, clk_qtr)
     - not measured
     - 512.5, 544.5, 508.5 ps, the same as in func
   * - clock skew across the block at SS (clk_core, clk_half, clk_qtr, clk_root)
     - not measured
     - 79.6, 137.2 (FAIL), 73.6, 83.5 ps
   * - crossing-register arrival differences at SS
     - not measured
     - every partition pair passes (at most 73.5 ps); top clk_half to partition clk_half 112.5 ps (FAIL)

The two failures are the top's clk_half tree, the same figures as in func, and are taken up in the top's closure record. Shift setup and hold at SS were not rerun here.
