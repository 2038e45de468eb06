Release 1.2
===========

Release 1.2 is release 1.1's design and layouts with release 1.1's bench fixed where a seed regression found it wrong (runs/regress.rst). Every class of failure was a fault of the bench or of its reference model; none was a fault of the design, so the RTL, the netlists, the layouts and the hand-off views do not change, and no spare cell is used. The release also does what release 1.1 had left undone: the hand-off views committed and checked by ``rebuilt``, each own check's bad input as a ``fault`` of its level, ``signoff run --release`` at both levels, and one ``make signoff`` from a clean clone with an empty build folder.

How the run went
----------------

The run was ``make signoff CORES=8 SIGNOFF_RECORD=1`` (scripts/signoff_all.sh) in a clean clone of commit be3d5c0, with build/ a link to an empty folder, HOME empty and only FLOW_HOME, PDK_ROOT, PYTHON_EXE and TMPDIR set, on a machine with 15 cores and 47 GB. A first run of commit c46821a was stopped after 55 minutes, inside the partition's layout, when the seed search of class E (runs/regress_release_bound.rst) changed a sign-off seed, and the folder was emptied again. The seed regressions, the class runs and a CI dry run shared the machine with it for its first hour.

.. list-table::
   :header-rows: 1

   * - step (branch)
     - time (s)
     - result
   * - release 1.0's partition to GDS (partition)
     - 3,575
     - passed; stages 3_place 56, 4_cts 599, 4_hold 40, 5_grt 407, 5_route 810, 5_eco_hold 44, 5_eco 592, 5_eco2 535, 6_final 145, gds 7
   * - release 1.0's partition views (top)
     - 138
     - passed
   * - release 1.1 of the partition: spare cells, fill, GDS (partition)
     - 1,004
     - passed
   * - the partition's sign-off outputs (``--only parasitics``)
     - 107
     - passed
   * - the partition's hand-off (``make handoff-chan``)
     - 6
     - **failed**: the abstract is checked against the partition's 1.1 views that the top is built on, and the script made those in the top's branch, after the top's layout; see below
   * - the partition's clock report
     - 103
     - passed
   * - the partition's record run (``--record``, build/signoff/record_ctt_chan_1_2)
     - 1,406
     - SIGNOFF FAIL, 29 passed, failed rebuilt (no build/handoff/lef/ctt_chan.lef when the check ran, at the run's start); its 19 figures were written to runs/signoff.csv
   * - release 1.0's top to GDS (top)
     - 2,719
     - passed
   * - the partition's 1.1 views (top)
     - 1
     - up to date: made by hand before, see below
   * - the partition's release run, first
     - 2,105
     - SIGNOFF FAIL, 31 passed, failed faults: cells_to_slvt's command failed without the fault, since the flat SLVT share reads the top's 1.1 database, not yet built
   * - release 1.1 of the top: synthesis, functional ECO, spares, clock and hold ECO, slew repair, fill, GDS (top)
     - 2,455
     - passed
   * - the top's sign-off outputs; idle power, scan shift, SLVT share, floorplan figures, four-state reset (top)
     - 74; 147, 198, 3, 3, 4
     - all passed
   * - flat timing, the block's clock report (top)
     - 648, 417
     - passed
   * - the partition's release run, second (by hand, after the top's layout)
     - about 2,150
     - **SIGNOFF PASS**, 32 passed
   * - the block's hand-off (``make handoff``)
     - 998
     - passed: both levels' GDS, abstracts, 24 max and min libraries, netlists, SPEF, DEF and constraints; the LEF and Liberty of both levels byte for byte the committed views/
   * - the top's record run (``--record``, build/signoff/record_ctt_top_1_2)
     - 1,220
     - SIGNOFF PASS, 32 passed (record not applicable: it writes); its 20 figures were written to runs/signoff.csv, equal to ctt_top_1_1's; levels read the partition's second release run
   * - the top's release run
     - 1,313
     - **SIGNOFF PASS**, 33 passed

Two steps were run by hand while the script went on, each with the make target or command that the script itself runs, in the same clone and with the same environment:

1. After the partition's hand-off had failed, ``make chan-1.1-views CORES=8`` (135 s) and ``make handoff-chan`` with the script's arguments (213 s). The partition's hand-off LEF and its twelve Liberty files came out byte for byte equal to the committed copies in views/ctt_chan. The partition's record run had started before them, so its rebuilt check failed; the figures it wrote are those of every later run. When the top's branch reached its own ``make chan-1.1-views``, make found it up to date.
2. After the top's release layout, the partition's release run once more (``signoff run signoff/ctt_chan_1_2.toml --release -j 8``, log kept beside the build), into build/signoff/ctt_chan_1_2, where the top's levels check reads the partition's verdict. It passed every check.

scripts/signoff_all.sh now makes the partition's 1.1 views in the partition's branch before its hand-off (commit 296dda8), and starts the partition's release run after the top's release layout (commit 675593f). The fixed script has not run from an empty folder: that run would take about four and a half hours on this machine.

Both routed pictures, drawn again from this run's final databases by flow/ctt_chan/spares_picture.tcl and flow/ctt_top/spares_picture.tcl, are byte for byte the committed runs/ctt_chan_spares.png and runs/ctt_top_spares.png of release 1.1. No spare cell was rewired, so nothing new is marked in them.

Verdicts
--------

Every check's line of both release runs is in runs/release_1_2_verdicts.txt.

::

   ctt_chan_1_2 --release: SIGNOFF PASS, 32 passed; not applicable: antenna (the kit has no antenna rules),
     levels (no hardened block inside); rebuilt 13 of 13, faults 7 of 7, record 21 of 21, frozen 7 of 7
   ctt_top_1_2 --release:  SIGNOFF PASS, 33 passed; not applicable: antenna; rebuilt 13 of 13, faults 5 of 5,
     record 22 of 22, levels 1 of 1 (the partition's release run above), frozen 7 of 7

The partition's passing release run is its second, by hand (log kept beside the build as chan_release_second.log); the script's own log of its first release run still says SIGNOFF FAIL (faults: cells_to_slvt without the top's layout), and ``make signoff`` ended with exit 2, listing chan_handoff, chan_record_signoff and chan_release_signoff as failed steps. Every other step passed. The partition's record run failed rebuilt only, for the order fault above; the record check of both release runs compares with the figures that the record runs wrote.

The faults planted at a release all turned a passing item into a failing one: at the partition idle_power_workload_as_idle, scan_enable_low, cells_to_slvt, turned_bank, spares_coarse_grid, models_without_derates and partition_spef_missing; at the top reset_x_no_reset, expiry_count_stops_short, partition_spef_cut, wide_channel and partition_gds_shape_missing (tests/faults). The faults check took 834 s at the partition and 174 s at the top.

Frozen
------

``frozen`` compares each level's final database with release 1.0's final database (build/ctt_chan/6_final.odb, build/ctt_top/6_final.odb), with release 1.1's keep list (ports, placement, clock tree, pins, pin order, outline) and its exceptions, since release 1.2's layouts are release 1.1's. Sign-off refuses a start that is the final layout itself ("frozen.start is the final layout itself", seen in a first run of ctt_chan_1_2 against build/ctt_chan_1_1/6_final.odb), so the check cannot be made against release 1.1's database. ``base_layers`` is not in keep: the issue asked for it only with a metal-only fix, and release 1.1's spare cells and functional ECO added cells to release 1.0's base layers.

Main figures
------------

From the release runs (build/signoff/ctt_chan_1_2, build/signoff/ctt_top_1_2) and the record runs of the same clone; every figure equals release 1.1's (runs/release_1_1.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - ctt_chan 1.2
     - ctt_top 1.2
   * - setup at SS / TT / FF, func (ps)
     - +1.0 (treq_phase output) / +35.2 / +54.4
     - +33.2 (h3_treq_phase output) / +72.0 / +94.4
   * - hold at FF / SS / TT (ps)
     - +8.6 (cpl_hdr[8]) / +33.6 / +16.0
     - +8.1 (s_axi_bready into u_regs.s_axi_bvalid) / +36.6 / +18.1
   * - shift setup at SS (ps)
     - +862.6
     - +1,059.1
   * - power on the workload at TT (mW)
     - 27.75
     - 126.0
   * - die, core, standard cells (um2)
     - 15,555, 14,494, 6,454.7
     - 98,987, 97,913, 3,414.5 (top cells)
   * - wire length (um), timed endpoints
     - 277,360, 29,824
     - 212,660, 17,290
   * - bench cycles per completion (workload, one_parity)
     - 1.9794, 2.0117
     - 1.9794, 2.0117
   * - mutants, all and control
     - 26 of 30, 19 of 20 (survivors 3, 12, 13, 21; 109)
     - 28 of 30, 20 of 20 (survivors 21, 27; Yosys was stopped for memory before it could try them for equivalence)
   * - router markers, deck markers, LVS, IR drop
     - 0, 0, pass, pass
     - 0, 0, pass, pass

``frozen`` against release 1.0 passed all seven items at both levels, with the same changes as release 1.1 (the partition's clock-tree item counts the 40 tied spare flops, which its exception allows). ``equiv`` and ``rtl`` passed at both levels against release 1.2's RTL, which is release 1.1's.

Own checks
----------

Every own check passes on the final layouts, run by make signoff on the sign-off outputs of the parasitics runs (build/signoff/outputs_ctt_chan_1_2, build/signoff/outputs_ctt_top_1_2). The figures are release 1.1's, to the last digit:

::

   flat timing, func and shift at SS and FF: 116 groups pass; setup +28.4 ps at worst (func SS, clk_root),
     hold +6.3 ps at worst (FF, u_chan1/clk_half, func and shift)
   clock_insertion    flat func SS clk_core 523.6, clk_half 528.1, clk_qtr 518.0 (clk_root 474.0)   <= 595 / 715  pass
   clock_skew         flat func SS block clk_core 81.4, clk_half 99.0, clk_qtr 68.4, clk_root 70.7   <= 100  pass
   crossing_arrivals  flat func SS top clk_root to top clk_half 90.4 <= 100 (2 pairs), the worst of the block  pass
   clock_skew         chan func SS ctt_chan clk_core 46.3, clk_half 42.4, clk_qtr 25.5, clk_root 30.0   <= 80  pass
   crossing_arrivals  chan SS partition clk_root to partition clk_half 96.0 <= 100 (399 pairs)  pass
   idle standard-cell power is 4.46% of the workload's (at most 15%); memories are left out   PASS
   scan-shift: PASS (ten chains at the block pins, two in the partition alone)
   flat  213284 cells, 0 SLVT, 19863 LVT, 193421 RVT, 0.00%   pass
   cells, taps and macros over the core 52.11% (56.52% routed)  pass; channels 10.008 um, 0 rows   pass
   RESET X PASS (release 1.2's sources)

``make view-check`` on the run's hand-off, by hand after the run in the same clone (build/checks/view_check there): all 64 classes pass in both modes at SS and FF, the worst within 0.5 ps, as in release 1.1. Every file of the hand-off LEF and Liberty of both levels is byte for byte the committed copy under views/, which the release runs' rebuilt check also found.

``make expiry-saturation`` and its self-test passed in the CI dry run of commit 22d38b3.

EXPIRY_COUNT_N saturation in the sign-off bench
-----------------------------------------------

Not folded in; the saturation stays tested on ctt_regs alone (``make expiry-saturation``, with a forced start value), so a mutant on its compare would survive the sign-off's mutant check. The reason is the length of the run:

- EXPIRY_COUNT_N of a host saturates after 65,535 expiry events of that host. Each expiry takes the scanner's check in its deadline tick, and since a host has 256 tags, a tag must come back from quarantine, at another check, before it can expire again. The scanner makes one check at most every four clk_core cycles (doc/interface.rst, Expiry and quarantine), so one host needs at least 2 x 4 x 65,535 = 524,280 clk_core cycles, 617 us at 1.1765 ns, and every expiry's event must also be read out of the log, or the full log holds up the event path.
- The sign-off bench's twelve runs together simulate about 160 us in 7.0 s (the top's bench check at commit be3d5c0, run beside this release in build/signoff/fn_top_1_2; the expiry run, 39 us in 2.0 s, is the slowest per simulated us). At that rate the saturation alone would take about 32 s, against the 40 s that sign-off allows all runs together.
- gatesim repeats every run on the synthesized and the final netlist, from three random starts and from all ones. In the partition's release run the expiry run took 17.0 s on the final netlist (39 us, 2.3 us/s), so 617 us would take about 270 s a time, eight times over, where the whole gatesim check took 761 s, and the mutant check repeats the runs once for each of its 50 mutants.

Not done, and weaknesses
------------------------

- The fixed signoff_all.sh has not run from an empty folder; the release's run needed the two steps by hand described above.
- Class E (runs/regress_release_bound.rst) has a fixed sign-off seed but no directed case; its seed passes on release 1.1's bench.
- The expiry test's one-tick part keeps within the scanner's rate (class A); how late an overloaded tick's expiries come is bounded only by the bench's general expiry bound.
- The seed regression runs at sign-off's period and with Verilator's start values of seed 1 only.
- EXPIRY_COUNT_N saturation is outside the sign-off bench (above).
- Power in shift mode was not run.
- No design fault was found, so no spare cell was used and no metal-only ECO was made or judged with base_layers kept.
