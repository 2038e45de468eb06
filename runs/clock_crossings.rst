Clock arrivals at crossing registers
====================================

The requirements ask for the clock arrival difference at every pair of registers that crosses between clk_core, clk_half and clk_qtr, and between the partitions and the top on clk_half. ``make clock-report`` (scripts/clock_report.tcl) traces every timed path whose launch and capture clocks differ, flat across the top and the four partitions, and takes for each register pair the late arrival of one clock pin against the early arrival of the other, with the 5% derate and less the spread of the last clock pin that both share. The limit is 100 ps.

This run read the sign-off outputs of release 1.0 (commit 04e5208, runs/release_1_0.rst), as the step of ``make signoff`` that follows flat timing, in func and in shift at SS. Both modes give the same figures.

Totals
------

25,873 capturing registers were traced, giving 707,894 pairs. Every class meets the limit.

.. list-table::
   :header-rows: 1

   * - launch clock
     - capture clock
     - pairs
     - worst difference (ps)
   * - partition clk_core
     - partition clk_half
     - 12,228
     - 44.0
   * - partition clk_core
     - partition clk_qtr
     - 535,136
     - 51.3
   * - partition clk_core
     - partition clk_root
     - 2,632
     - 77.3
   * - partition clk_half
     - partition clk_core
     - 133,240
     - 53.8
   * - partition clk_half
     - partition clk_qtr
     - 344
     - 42.2
   * - partition clk_half
     - partition clk_root
     - 784
     - 83.7
   * - partition clk_half
     - top clk_half
     - 344
     - 78.4
   * - partition clk_qtr
     - partition clk_core
     - 2,092
     - 50.1
   * - partition clk_qtr
     - partition clk_half
     - 928
     - 42.5
   * - partition clk_qtr
     - partition clk_root
     - 56
     - 82.4
   * - partition clk_root
     - partition clk_core
     - 18,092
     - 85.6
   * - partition clk_root
     - partition clk_half
     - 1,596
     - 86.6
   * - partition clk_root
     - partition clk_qtr
     - 184
     - 81.5
   * - top clk_half
     - partition clk_half
     - 136
     - 80.9
   * - top clk_half
     - partition clk_qtr
     - 96
     - 68.0
   * - top clk_root
     - partition clk_root
     - 4
     - 64.2
   * - top clk_root
     - top clk_half
     - 2
     - 86.3

Inside a partition the worst classes are those from its clk_root registers (the reset and phase pipeline) to its clk_half and clk_core registers, 86.6 ps, where the two paths part at the partition's clock pin. Between the top and the partitions the worst is 80.9 ps (top clk_half to partition clk_half), after the top's ECO balanced the trunk to the four partitions and the top's clk_half delay chain against them (runs/ctt_top_eco_flat.rst; 88.8 ps before, and 112.5 ps on the run before that).

Excerpt
-------

The worst pairs, from build/checks/clock_report/func.SS/clock_report.rpt::

   difference   launch           capture           launch, capture and the last shared clock pin
               early     late    early     late
       86.6    405.4    460.5    450.1    515.6  partition clk_root to partition clk_half
            u_chan3/u_clock_ctrl.reset$_DFF_P_/CLK
            u_chan3/u_allocator.entry_index[6][6]$_DFFE_PP_/CLK
            clock_leaf3/Y, credit 23.5
       86.3    395.3    447.7    428.2    490.0  top clk_root to top clk_half
            u_clock.phase_reset$_DFF_P_/CLK
            u_clock.half_reset$_DFF_P_/CLK
            clock_root/Y, credit 8.4

What was not run
----------------

The FF corner was not run for crossings; the limit is judged at SS, where the derated spread is widest.
