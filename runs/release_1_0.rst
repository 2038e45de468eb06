Release 1.0
===========

Release 1.0 of the block is commit 04e5208, built and judged by one ``make signoff SIGNOFF_RECORD=1 CORES=8`` from a clean clone of that commit on this machine (15 cores, 47 GB), followed by ``make handoff``, ``make view-check`` and ``signoff run --release`` at each level. Later commits change only documents, run records, runs/signoff.csv, pictures and signoff/pending.

How the run went
----------------

The clone's build folder was a link to the cache that held the release run of 48efcc7 (runs/release.rst), so a stage ran again only where the content of its inputs had changed since then.

1. A first start in the clean clone found the partition's synthesis signature changed: the RTL lists that synthesis reads carry absolute paths, and the clone lay in another folder. It was stopped at the start of synthesis. Commit 04e5208 names files under the checkout relative to it in every signature (flow/scripts/signature.sh), and the two synthesis signatures in the cache were written again in that form from the same files, which had not changed since 48efcc7 (git diff of rtl/, constraints/ and both config.mk files is empty), with their dates kept before the netlists'.
2. ``make signoff`` then found every partition stage and the partition's views up to date, rewrote the partition's GDS from the same database (16 s), and ran the partition's sign-off beside the top's layout. The top's stages up to routing were up to date; its ECO (5_eco, runs/ctt_top_eco_flat.rst), fill and GDS ran. The top's sign-off followed, beside the own checks that read only layouts, then flat timing and the block's clock report.

Stage times (s): top ECO 3,480 (clock balance, one hold round), top fill and extraction 140, top GDS 34; partition sign-off 3,095; top sign-off 2,608.

Verdicts
--------

::

   ctt_chan: SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ctt_top:  SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   every step passed (make signoff: chan_layout, chan_signoff, chan_views, top_layout, top_signoff,
   chan_clock_report, idle_power, scan_shift, cell_share, floorplan_figures, reset_x, flat_timing, clock_report)

record is not applicable because the run wrote runs/signoff.csv (``--record``); the file in this commit is that output.

``signoff run --release`` (the release bars, nothing open):

   ctt_chan: SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults. Run on the same partition layout from a checkout of commit c8cdda4 (build/signoff/release_chan, 2,466 s of its rtl check); the partition's files have not changed since.
   ctt_top: SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults. Run in the clean clone after make signoff (build/signoff/release_top), beside make view-check; its record check compared the figures with the runs/signoff.csv that make signoff had just written.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - ctt_chan
     - ctt_top
   * - setup at SS / TT / FF, func (ps)
     - +1.0 (treq_phase output) / +35.2 / +54.4
     - +39.1 (h1_treq_phase output) / +75.3 / +94.7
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
     - 57.0 ps, 33.5 ps at TT, 465.2 ps

Own checks on the same layouts
------------------------------

::

   flat timing, func and shift at SS and FF: every group passes; setup +28.3 ps at worst (func SS, clk_root),
     hold +4.2 ps at worst (FF, u_chan1/clk_half, both modes), +36.4 ps at SS
   clock_insertion    flat func SS clk_core                               517.4       <= 595  pass
   clock_insertion    flat func SS clk_half                               517.8       <= 715  pass
   clock_insertion    flat func SS clk_qtr                                511.9       <= 715  pass
   clock_skew         flat func SS block clk_core                          81.0       <= 100  pass
   clock_skew         flat func SS block clk_half                          94.4       <= 100  pass
   clock_skew         flat func SS block clk_qtr                           68.0       <= 100  pass
   clock_skew         flat func SS block clk_root                          64.2       <= 100  pass
   crossing_arrivals  flat func SS top clk_half to partition clk_half         80.9 <= 100 (136 pairs)  pass
   crossing_arrivals  flat func SS top clk_root to top clk_half            86.3 <= 100 (2 pairs)  pass
   clock_skew         chan func SS ctt_chan clk_core 46.3, clk_half 42.3, clk_qtr 25.5, clk_root 30.0   <= 80  pass
   crossing_arrivals  chan func SS partition clk_root to partition clk_half         96.0 <= 100 (399 pairs)  pass
   idle standard-cell power is 4.25% of the workload's (at most 15%); memories are left out     PASS
   scan-shift: PASS (ten chains at the block pins, two in the partition alone)
   flat         209747        0    19386   190361    0.00%  pass    (SLVT share)
   cells, taps and macros over the core     52.11% (56.12% routed)  pass; channels 10.008 um, 0 rows  pass
   RESET X PASS

Shift mode gives the same clock figures as func at SS. runs/clock_crossings.rst gives every crossing class.

Idle power
----------

``make idle-power`` (scripts/idle_power.sh) on the partition's routed database at the slow corner, with the activity of u_chan0 from RTL runs of the testbench: the idle window is 1,630.0 to 6,630.2 ns of +test=idle (link up, no tags outstanding, the wheel running), the workload window 1,912.4 to 13,677.4 ns of +test=workload (the sustained workload). Each run sets the activity of 7,473 of the partition's 46,042 nets (16.2%): the outputs of all 7,211 registers (29 of them toggle in the idle window, 2,262 in the workload window), the 3 clock gates, 258 input bits and clk_root; the timer propagates the rest.

::

   mW                  idle  workload
   sequential        0.0996    6.0700
   combinational     0.3640    3.8700
   clock             0.2240    6.2200
   standard cells    0.6876   16.1600
   macro             0.9590    6.7300
   idle standard-cell power is 4.25% of the workload's (at most 15%); memories are left out

Hand-off
--------

``make handoff`` wrote 51 files into build/handoff (MANIFEST.txt): both GDS (the merged-GDS check passes: ctt_top holds ctt_chan in four places with its own layout), both LEF abstracts, twelve timing models (both levels, func and shift, SS, TT and FF, each in a session of its own), netlists, SPEF, DEF and constraints with their resolved copies, read back on the netlists without a warning of their own. The models took 62 to 297 s each at two threads.

``make view-check`` (each level, func and shift, SS and FF; model minus flat at the worst port, tolerance 10 ps) fails, as it did on the earlier hand-offs, for the two causes in signoff/pending under view_check::

   view_check   ctt_top func SS derated input to register setup             -68.7 |view-flat| <= 10  FAIL   (h2_treq_valid)
   view_check   ctt_top func SS derated input to register hold              -40.1 |view-flat| <= 10  FAIL   (scan_in[9])
   view_check   ctt_top func SS nominal register to output, earliest         31.3 |view-flat| <= 10  FAIL   (s_axi_arready)
   view_check   ctt_top func SS nominal input to register setup               0.0 |view-flat| <= 10  pass
   view_check   ctt_top func SS nominal input to register hold               -0.0 |view-flat| <= 10  pass
   view_check   ctt_top func SS nominal register to output, latest           -0.3 |view-flat| <= 10  pass
   view_check   ctt_chan func SS derated input to register setup            -58.5 |view-flat| <= 10  FAIL   (treq_valid)
   view_check   ctt_chan func SS nominal register to output, earliest        33.1 |view-flat| <= 10  FAIL   (fn_req_tag[7])

Shift gives the same figures as func; FF gives about half of each difference. doc/integration.rst has the full table.

CI
--

``bash .ci/run`` in a clean clone of 04e5208, with an empty HOME and no flow variables set, passed 10 of 10 steps in 1,223 s, while the top's ``signoff run --release`` ran its DRC beside it. Later commits change only documents and records.

Not run
-------

Power in shift mode is not measured.
