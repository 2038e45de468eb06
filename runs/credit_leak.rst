Lookup credit lost at a host reset
==================================

A partition could lose a lookup credit for good at a host reset, if the host still held hN_treq_valid high when the reset took effect. In the allocator a hand-out is ``take = treq_valid & treq_ready``, and it takes one credit from ``credit_count``, which only the block reset clears (the top returns every credit of a lookup that was sent, across host resets too). treq_ready is a register, so at the first clk_half edge of the reset it can still be high and ``take`` fires. The same edge clears fn_req_valid, so the lookup is never sent and its credit never comes back. Each such reset left the partition one credit short until the next block reset, and with credits below 7 the allocator's busy term never falls, so the partition also stopped going idle. The interface allows a host to hold hN_treq_valid high at any time, but no bench case had held it into a host reset.

Case and fix
------------

``host_reset_valid_held`` in ``test=host_reset`` holds hN_treq_valid high into five host resets of 4 to 12 cycles for each host in turn, and then wants 64 tags with the valid still high within 136 clk_root cycles (one per clk_half edge is 128) and treq_ready low 300 cycles after the last work. The reference model already treats every hand-out after the pin falls as dropped by the reset, so it needed no change. With a single reset the rate still passes and the idle check alone fails.

The fix gates the hand-out with the reset, ``take = treq_valid & treq_ready & ~reset``. In reset the allocator's other users of ``take`` (handout_valid, fn_req_valid, the descriptor entries and their count, treq_ready) are already cleared by the reset itself, so only the credit count changes in effect, along with treq_tag and sts_idle for that one cycle.

Commit 2d4a5cf added the case and failed at both levels (``signoff run signoff/ctt_top.toml --only lock,design,bench --out build/bench_fail_top -j 3``, and the same for ctt_chan in build/bench_fail_chan)::

    FAIL  bench        14 of 15 items passed, 62 s
            fail run/test=host_reset: BENCH FAIL edge 7534 (8863.2 ns): host 0: 64 tags took 314 cycles after 5 host resets with treq_valid held, more than 136: lookup credits were lost at the resets
    BENCH FAIL edge 7838 (9220.8 ns): host 0: treq_ready high 300 cycles after the last work, after host resets with treq_valid held

Every host failed in the same way. After the fix (fe19002) the run passes at both levels (build/bench_pass_top, build/bench_pass_chan)::

    host 0: 64 tags handed out in 128 cycles after 5 host resets with treq_valid held
    PASS  bench        15 of 15 items passed, 58 s

.. list-table::
   :header-rows: 1

   * - figure
     - before (2d4a5cf)
     - after (fe19002)
   * - 64 tags after five resets with treq_valid held, clk_root cycles
     - 314 on every host
     - 128 on every host
   * - partition idle after the requests stop
     - never
     - yes
   * - bench_cycles_per_completion (workload run)
     - 1.9794
     - 1.9794

Host reset held through a block reset
-------------------------------------

``block_reset_hosts_held`` in ``test=block_reset`` holds every hN_rst_n low through a block reset and for more than 600 cycles after rst_n rises, past the clearing of the function table. The partition clears its wheel for 64 clk_half cycles once its own reset ends, so hN_treq_ready first rose 140 clk_root cycles after hN_rst_n on every host, at both levels and before and after the fix (build/bench_final_top, build/bench_final_chan, commit 41386e1)::

    host 0: treq_ready rose 140 cycles after h0_rst_n, which was held through the block reset

The run used to print this figure without checking it, and runs/mutants.rst left open whether the interface's 24 cycles should hold here. doc/interface.rst now gives this case the 600 clk_root cycles of the block reset, counted from the later of rst_n and hN_rst_n rising, and the case checks 600 after hN_rst_n. The check was seen to fail with its bound set to 100.

Coverage and mutants
--------------------

With the fix and the new checks, ``--only coverage`` still covers every line and branch at both levels (574 and 235 in the partition, 825 and 370 in the top; build/cov_chan, build/cov_top, commit 41386e1). ``--only mutants`` was run once per level on the same commit.

.. list-table::
   :header-rows: 1

   * - level
     - before (runs/mutants.rst), all and control
     - after, all and control
     - run
   * - ctt_chan
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - build/mut_chan, 571 s
   * - ctt_top
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - build/mut_top_2 at -j 1, 2,203 s

The survivors are the same as in runs/mutants.rst (ctt_chan 3, 12, 13, 21 and 109, with 28 proved equivalent by the check, and ctt_top 21 and 27), and their reasons there still hold. The top's first attempt (build/mut_top, -j 3) ended without a verdict during its first bench runs, with no out-of-memory kill in the kernel log, and was run again at -j 1 so that its two Yosys proofs of about 21 GB each ran one after the other on the shared machine. In that run both proofs hit the check's 15-minute time-out, so the top's survivors were not tried for equivalence, as in the run before.

Not checked
-----------

The partition's layout and the top that places it were built from the RTL before the fix, so gatesim, equiv and the layout checks of both levels were not run on it. The change adds the reset to the AND that forms ``take``. The reset comes from a register in the clock control, while treq_valid arrives 1,020 ps into its clk_half cycle and sets that path, but this was not timed. The partition needs a rebuild from synthesis to carry the fix into its netlist.
