Release run
===========

Both levels were built again from an empty build folder and signed off in one sequence on this machine (15 cores, 47 GB), at 8 threads a stage.

How the run went
----------------

1. ``make chan-final chan-gds top-synth`` on commit 1283057 with the ECO fixes of the partition added as they were needed (runs/ctt_chan_rebuild.rst): the first ECO stopped twice and the second ECO once, and each time the stage was started again after a fix to its script (commits b994bd2 and e2e3d44 for the router's DRT-1231 stop, 937fde7 for the second ECO's RSZ-0074 stop). Stages before the ECO ran once.
2. ``make signoff SIGNOFF_RECORD=1 CORES=8`` on commit 48efcc7. Its first step found the partition's stages up to date by content, so the partition's layout is the one that the flow of 48efcc7 builds. It then ran the partition's sign-off beside the partition's views and the top's layout from its floorplan to GDS, the top's sign-off beside the own checks that need only layouts, and flat timing and the block's clock report last.

Stage times (s): partition synthesis 344, floorplan to placement 619, clock tree 1,349, hold 83, global route 856, detailed route 2,108, hold list 84, first ECO 1,637, second ECO 1,337, fill and extraction 372, GDS 18; partition views 336 (six sessions); top floorplan to placement 458, clock tree 993, detailed route 1,740, hold ECO 1,557 (two rounds), fill and extraction 146, GDS 32; partition sign-off 3,006; top sign-off 2,434.

Verdicts
--------

::

   SIGNOFF PASS ctt_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ctt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

record is not applicable because the run wrote runs/signoff.csv (``--record``); the file in this commit is that output. ``signoff run --release`` was not run at either level in this run; it passed later at ctt_chan on the same partition layout, and at ctt_top on the top of release 1.0 (runs/release_1_0.rst).

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - ctt_chan
     - ctt_top
   * - setup at SS / TT / FF, func (ps)
     - +1.0 (treq_phase output) / +35.2 / +54.4
     - +31.9 (h0_cpl_valid into u_chan0) / +69.8 / +89.5
   * - hold at FF / SS / TT, func and shift (ps)
     - +8.7 (cpl_hdr[8]) / +33.6 / +16.1
     - +8.1 (u_regs.access_address[14]/SI) / +36.4 / +17.9
   * - setup in shift at SS (ps)
     - +862.6
     - +1,062.9
   * - static IR drop, worst rail
     - 0.17% (limit 0.5%)
     - 2.31% VDD, 2.20% VSS (limit 2.5%)
   * - power on the workload at TT
     - 27.80 mW
     - 126.2 mW
   * - router markers, deck markers, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - die area (goal)
     - 15,555 um2 (15,560)
     - 98,987 um2 (99,000)
   * - mutants, all and control
     - 26 of 30 (one more proved equivalent), 19 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - clock skew, slew, latency (sign-off's figures, SS)
     - 41.7 ps, 34.2 ps at TT, 377.5 ps
     - 57.1 ps, 33.5 ps at TT, 457.6 ps

The deck ran on 36 of the partition's 168 windows and on 200 of the top's 1,000, as sign-off draws them; markers in the rules that stock blocks break too (10,847 and 58,272) are not judged by it.

Own checks on the same layouts
------------------------------

::

   flat_timing        flat func FF hold u_chan0/clk_half                   -0.7       >= 0.0  FAIL
   flat_timing        flat shift FF hold u_chan0/clk_half                  -0.7       >= 0.0  FAIL
   (every other flat timing figure of func and shift at SS and FF passes: setup +5.9 ps at worst, func SS clk_root)
   clock_insertion    flat func SS clk_core                               523.9       <= 595  pass
   clock_insertion    flat func SS clk_half                               523.1       <= 715  pass
   clock_insertion    flat func SS clk_qtr                                518.3       <= 715  pass
   clock_insertion    flat func SS clk_root                               474.3            -  info
   clock_skew         flat func SS block clk_core                          92.6       <= 100  pass
   clock_skew         flat func SS block clk_half                         105.1       <= 100  FAIL
   clock_skew         flat func SS block clk_qtr                           79.6       <= 100  pass
   clock_skew         flat func SS block clk_root                          70.4       <= 100  pass
   clock_skew         flat func SS block all clocks                       120.0            -  info
   crossing_arrivals  flat func SS top clk_half to partition clk_half         88.8 <= 100 (136 pairs)  pass
   clock_skew         chan func SS ctt_chan clk_core                       46.3        <= 80  pass
   clock_skew         chan func SS ctt_chan clk_half                       42.3        <= 80  pass
   clock_skew         chan func SS ctt_chan clk_qtr                        25.5        <= 80  pass
   clock_skew         chan func SS ctt_chan clk_root                       30.0        <= 80  pass
   crossing_arrivals  chan func SS partition clk_root to partition clk_half         96.0 <= 100 (399 pairs)  pass
   crossing_arrivals  chan shift SS partition clk_root to partition clk_half         96.0 <= 100 (399 pairs)  pass
   idle standard-cell power is 4.25% of the workload's (at most 15%); memories are left out
   idle-power: PASS
   scan-shift: PASS
   flat         209755        0    19387   190368    0.00%  pass
   cell-share: PASS (SLVT at most 25.0% of cells)
     cells, taps and macros over the core     52.11%  (target 52%, taken to the nearest percent)  pass
     channel u_chan0 to u_chan1   10.008 um  (at most 12 um, 0 rows inside)  pass
     channel u_chan1 to u_chan2   10.008 um  (at most 12 um, 0 rows inside)  pass
     channel u_chan2 to u_chan3   10.008 um  (at most 12 um, 0 rows inside)  pass
   RESET X PASS

The flat timing and clock report lines above are from a copy of those checks started as soon as the top's sign-off outputs were written (build/checks_early), on the same files as the run's own steps.

Misses
------

Both sign-off runs pass. Two own checks miss, and stand in signoff/pending with their figures and causes: hold at FF in flat timing (-0.7 ps, four endpoints in u_chan0) and clk_half skew across the block (105.1 ps against 100). ``signoff run --release``, ``make handoff`` and ``make view-check`` have not been run on these layouts.
