Release 1.4
===========

Release 1.4 changes one paragraph of the specification and nothing of the design. doc/plan.rst (Tags and records) stated the quarantine deadline from the update stage's tick. Release 1.3's matcher takes the tick that the expiry event carries: the update stage's tick, or the next one where the tick steps at the end of that cycle. Read as it stood, the sentence gave a tag whose slot equals tick[3:0] in a stepping cycle QUARANTINE x 16 - 1 ticks, which doc/interface.rst's bound and the design both rule out. The paragraph now states the rule as built (commit 1fe1a7f). RTL, bench, constraints, flow, layouts and hand-off views are release 1.3's, so no layout stage, no ECO and no new test ran for this release.

Sign-off on commit 1fe1a7f
--------------------------

Release runs in a checkout of commit 1fe1a7f, on the databases built for commit 4df6893 and kept in build/, with HOME empty and only FLOW_HOME, PDK_ROOT, PYTHON_EXE and TMPDIR set, at 6 threads. A full rebuild from an empty build folder ran beside them (below).

.. list-table::
   :header-rows: 1

   * - run
     - time (s)
     - result
   * - ctt_chan_1_3 release run (``signoff run signoff/ctt_chan_1_3.toml --release -j 6``)
     - about 2,350
     - **SIGNOFF PASS**, 32 passed; not applicable: antenna, levels
   * - ctt_top_1_3 release run (``signoff run signoff/ctt_top_1_3.toml --release -j 6``), after the partition's
     - about 1,800
     - **SIGNOFF PASS**, 33 passed; not applicable: antenna
   * - CI dry run (``bash .ci/run`` in a clean clone of 1fe1a7f, HOME empty, niced beside the rebuild)
     - 945
     - 18 of 18 steps passed

Their verdict lines are in runs/release_1_4_verdicts.txt.

Rebuild from an empty build folder
----------------------------------

``make signoff CORES=8 SIGNOFF_RECORD=1`` (scripts/signoff_all.sh) started at 15:19 in a clean clone of 1fe1a7f with build/ a link to an empty folder. This is the first run of the script with release 1.3's steps from an empty folder.
It passed every step, in 252.6 minutes, and printed:

::

  ctt_chan_1_3: SIGNOFF PASS
  ctt_top_1_3: SIGNOFF PASS
  every step passed

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - result
   * - release 1.0's partition to GDS (``make chan-final chan-gds CORES=8``)
     - 3,756
     - passed
   * - release 1.0's partition views; release 1.1 of the partition, its views
     - 129; 849, 116
     - passed
   * - release 1.0's top to GDS; release 1.1 of the top
     - 2,396; 2,676
     - passed
   * - release 1.3 of the partition (synthesis, the patch's proof, functional ECO, fill, GDS, views); the block's GDS with it
     - 1,750; 20
     - passed
   * - sign-off outputs (``--only parasitics``) of the partition and the top
     - 81, 112
     - passed
   * - idle power, scan shift, SLVT share, floorplan figures, four-state reset
     - 368, 259, 4, 4, 4
     - passed: the block's idle power 9.08%; cells, taps and macros 52.11% of the core; channels 10.008 um
   * - flat timing; the block's clock report; the partition's hand-off and clock report; the block's hand-off
     - 777; 497; 192, 73; 1,310
     - passed: flat setup at SS +24.7 ps (each partition's clk_core), partition-to-top clk_half +958.8 ps at one period, hold at FF +6.3 ps
   * - ctt_chan_1_3 record run (``--record``)
     - 1,312
     - SIGNOFF PASS, 30 passed; its 19 figures written to runs/signoff.csv equal the committed ones
   * - ctt_chan_1_3 release run
     - 3,021
     - **SIGNOFF PASS**, 32 passed
   * - ctt_top_1_3 record run (``--record``), after the partition's release run
     - 1,411
     - SIGNOFF PASS, 32 passed; its figures equal the committed ones (runs/signoff.csv unchanged)
   * - ctt_top_1_3 release run
     - 1,543
     - **SIGNOFF PASS**, 33 passed
   * - ``make view-check`` afterwards, with the release's databases and sign-off outputs (not a step of make signoff)
     - 497
     - passed: 64 classes, every one within 0.5 ps of flat timing

The rebuild gave the same layouts as the databases of commit 4df6893, built step by step for release 1.3. These comparisons were run:

- 6_final.odb of release 1.0's partition and top, of release 1.1's partition and top, and of release 1.3's partition: equal byte for byte (md5sum).
- final.v of release 1.3's partition: equal byte for byte. Its 6_final.spef differs only in the *DATE line.
- final.gds of release 1.3's partition and the block's final.gds with it: strmcmp reports no difference. The files differ as bytes, in the GDS header's time stamps.

The hand-off folder of the rebuild was not compared file by file with the previous one; the ``rebuilt`` check of each release run compared it with the committed views/ (13 of 13 items at each level).
