Release 1.4
===========

Release 1.4 changes one paragraph of the specification and nothing of the design. doc/plan.rst (Tags and records) stated the quarantine deadline from the update stage's tick. Release 1.3's matcher takes the tick that the expiry event carries: the update stage's tick, or the next one where the tick steps at the end of that cycle. Read as it stood, the sentence gave a tag whose slot equals tick[3:0] in a stepping cycle QUARANTINE x 16 - 1 ticks, which doc/interface.rst's bound and the design both rule out. The paragraph now states the rule as built (commit 1fe1a7f). RTL, bench, constraints, flow, layouts and hand-off views are release 1.3's, so no layout stage, no ECO and no new test ran for this release.

Sign-off on commit 1fe1a7f
--------------------------

Release runs in a checkout of commit 1fe1a7f, on the databases that the previous session built for commit 4df6893 (build/ kept), with HOME empty and only FLOW_HOME, PDK_ROOT, PYTHON_EXE and TMPDIR set, at 6 threads. A full rebuild from an empty build folder ran beside them (below).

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
