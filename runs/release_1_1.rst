Release 1.1
===========

Release 1.1 is the release 1.0 layout of both levels with three changes, each made on the databases that release 1.0's flow builds: the EXPIRY_COUNT_N registers as a functional ECO on the routed top, spare cells in both levels, and timing models with the constraints' derates inside. Nothing ran again from synthesis but the top's synthesis of the new RTL, which the functional ECO reads.

How the run went
----------------

The build folder was the cache of release 1.0's run (runs/release_1_0.rst). Every stage of release 1.0 was up to date, and the 1.1 stages ran in folders of their own, each by make from the committed scripts:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - ctt_chan spare cells (4 threads)
     - 2,160
     - 460 spares and 80 tie cells in 20 clusters, 60 tie nets routed, no marker (runs/ctt_chan_spares.rst)
   * - ctt_chan fill, GDS, views
     - 338, 19, 6 sessions of 46 to 66
     -
   * - ctt_top synthesis of the 1.1 RTL
     - 74
     - 64 registers more than release 1.0
   * - ctt_top functional ECO (8 threads)
     - 1,134
     - 802 cells, 1,017 nets rerouted, no marker (runs/ctt_top_eco_function.rst)
   * - ctt_top spare cells
     - 632
     - 408 spares and 153 tie cells in 51 clusters, 102 tie nets routed, no marker
   * - ctt_top clock balance and hold ECO (release 1.0's flow/ctt_top/eco.tcl)
     - 3,030
     - block clk_half skew 109.2 to 97.6 ps by three swaps, four delay cells
   * - ctt_top slew repair and fill (flow/ctt_top/eco_final.tcl)
     - 574
     - ten buffers on six nets, 16 nets rerouted, no marker

Three things had to change on the way, each recorded where it was found:

1. The functional ECO first copied the cones of all 82 changed registers, 1,722 cells with 2,428 nets to reroute; its detailed routing had not ended after two hours. The 18 registers whose next state changes now take a patch proven against the new netlist (eco/1.1/ctt_regs_patch.v), and the new cells go on free sites under no M1 or M2 wire (runs/ctt_top_eco_function.rst).
2. With each new register on its nearest register's clk_half leaf, one leaf took 29 of them. A leaf now takes two at most, and the clock balance brought the block's clk_half skew from 109.2 to 97.6 ps.
3. The first sign-off of the top failed electrical: 79 pins over the 320 ps slew limit at SS (474.8 ps at worst), all on u_regs.access_address[2], which the patch gave 64 new loads. repair_design on the flow's extraction had found one violation elsewhere and left this net alone, so flow/ctt_top/eco_final.tcl now puts every group of 16 new loads on a release 1.0 net behind a buffer before the fill (two nets, six buffers). The second sign-off then read one pin over in shift: the 259 um wire from u_chan3's scan_out[0] to the scan_out[8] port buffer, 346.8 ps, which release 1.0 had met with 4.8 ps to spare and the ECO's reroutes had lengthened. The flow's session times the partitions by their func views, which have no scan arcs, so it could not see this wire; the stage now puts a buffer halfway along each partition scan_out wire over 200 um (four wires). The third sign-off passed.

The partition's first sign-off of 1.1 failed its mutant bar (25 of 30): the bench's new background reads had moved the random stream that used to catch mutant 17. A directed case now catches it on every wheel column (runs/mutants.rst). The own timing sessions and the clock report stopped on the spare flops, whose clock pins are tied; they now count them and leave them out. scripts/timing_session.tcl is an input of release 1.0's top ECO stage and release 1.0 has no tied clock pin, so that stage's result does not change; its signature in the cache was written again from the new content rather than running it for an hour again.

Verdicts
--------

::

   ctt_chan_1_1: SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels, faults, record (run with --record)
     frozen against build/ctt_chan/6_final.odb: 520 cells added, none removed, moved or resized, 60 nets rerouted
   ctt_top_1_1:  SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, faults, record (run with --record)
     frozen against build/ctt_top/6_final.odb: 1,326 cells added, none removed or moved, 3 clock cells resized, 1,145 nets rerouted

The partition's run is of commit a5893f7 (build/signoff/ctt_chan_1_1); nothing that it reads changed after it. The top's run is of commit bf5a843 (build/signoff/ctt_top_1_1); later commits change only documents, run records and runs/signoff.csv. Both ran with --record, which wrote their rows of runs/signoff.csv.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - ctt_chan 1.1 (1.0)
     - ctt_top 1.1 (1.0)
   * - setup at SS / TT / FF, func (ps)
     - +1.0 / +35.2 / +54.4 (the same)
     - +33.2 (h3_treq_phase output) / +72.0 / +94.4 (+39.1 / +75.3 / +94.7)
   * - hold at FF / SS / TT (ps)
     - +8.6 / +33.6 / +16.0 (+8.7 / +33.6 / +16.1)
     - +8.1 (s_axi_bready into u_regs.s_axi_bvalid) / +36.6 / +18.1 (+8.1 / +36.4 / +17.9)
   * - static IR drop, worst rail
     - 0.17% (0.17%)
     - 2.31% VDD, 2.20% VSS (2.31%, 2.20%)
   * - power on the workload at TT (mW)
     - 27.75 (27.80)
     - 126.0 (126.2)
   * - router markers, deck markers, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

Own checks
----------

Every own check passes on the final layouts (build/checks_final, build/checks_1_1 for the partition alone):

::

   flat timing, func and shift at SS and FF: 116 groups pass; setup +28.4 ps at worst (func SS, clk_root),
     hold +6.3 ps at worst (FF, u_chan1/clk_half, both modes), +36.6 ps at SS
   clock_insertion    flat func SS clk_core                               523.6       <= 595  pass
   clock_insertion    flat func SS clk_half                               528.1       <= 715  pass
   clock_insertion    flat func SS clk_qtr                                518.0       <= 715  pass
   clock_skew         flat func SS block clk_core                          81.4       <= 100  pass
   clock_skew         flat func SS block clk_half                          99.0       <= 100  pass
   clock_skew         flat func SS block clk_qtr                           68.4       <= 100  pass
   clock_skew         flat func SS block clk_root                          70.7       <= 100  pass
   crossing_arrivals  flat func SS top clk_half to partition clk_half         83.5 <= 100 (136 pairs)  pass
   crossing_arrivals  flat func SS top clk_root to top clk_half            90.4 <= 100 (2 pairs)  pass
   clock_skew         chan func SS ctt_chan clk_core 46.3, clk_half 42.4, clk_qtr 25.5, clk_root 30.0   <= 80  pass
   crossing_arrivals  chan SS partition clk_root to partition clk_half         96.0 <= 100 (399 pairs)  pass
   idle standard-cell power is 4.46% of the workload's (at most 15%); memories are left out     PASS
   scan-shift: PASS (ten chains at the block pins, two in the partition alone; top chain 1 holds 1,842 flops)
   flat         213284        0    19863   193421    0.00%  pass    (SLVT share)
   cells, taps and macros over the core     52.11% (56.52% routed)  pass; channels 10.008 um, 0 rows  pass
   RESET X PASS (release 1.1's sources)
   EXPIRY SATURATION PASS; its self-test fails against a limit of 0xFFFE, as it must
   make chan-clock-report and make clock-report-selftest after the change that leaves out the spare flops: pass, and the self-test fails each bad input

The spare flops are left out of the clock figures and counted: 40 in the partition, 211 across the block.

The idle ratio moved from 4.25% to 4.46%: the bench of release 1.1 drives the partition's activity, and the partition now holds 540 tied spare and tie cells, whose leakage counts at SS.

``make handoff`` wrote 63 files into build/handoff, with a max and a min library for each level, mode and corner, and wrote the top's files again from the final layouts after the last slew repair. ``make view-check`` on the final hand-off (build/checks_final/view_check): every one of its 64 classes passes in both modes at SS and FF, the worst within 0.5 ps (ctt_chan func SS, latest output with derates). It had passed the same way on the hand-off from before the top's last slew repair.

Not run
-------

``signoff run --release`` of release 1.1 at either level, power in shift mode, and a metal-only fix that uses the spares.
