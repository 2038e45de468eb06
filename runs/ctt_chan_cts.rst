ctt_chan clock tree
===================

Run ``make chan-cts`` and ``make chan-hold`` on the placed partition (stages 4_cts and 4_hold). Figures are late arrivals at SS with the 5% derate and placement parasitics, measured by ``report_domain_arrivals`` in flow/scripts/clock_balance.tcl.

First tree
----------

The tree builder with its defaults (RVT buffers, RVT ICGx2 gates) gave each gated domain a tree of its own depth, and left the clk_root registers of ctt_clock_ctrl near the root:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - mean (ps)
     - spread (ps)
   * - clk_root
     - 19
     - 243
     - 12
   * - clk_core
     - 6,408
     - 503
     - 27
   * - clk_half
     - 564
     - 446
     - 56
   * - clk_qtr
     - 214
     - 415
     - 17

Each domain is tight, but the domains are 60 to 260 ps apart. The worst case is the wake path. cpl_valid arrives against the mean clk_core arrival and must reach core_enable_q, a clk_root register, so the 260 ps between the two means came straight off its budget (-297 ps in the first pass, with timing repair stopped at -184 ps on the gate's enable). With 503 ps inside the partition and about 150 ps in the top's trunk, clk_core would also have missed its 595 ps insertion target.

Fix
---

Tree buffers and the three gates moved to LVT (BUFx4/8/12, ICGx4). After the tree builder, ``balance_domains`` adds one RVT BUFx4 at a time ahead of each early domain, at the gate's clock pin for a gated clock and at the register pins for clk_root, until its mean lies within 8 ps of the latest domain's, or within 60% of the last stage's delay.

.. list-table::
   :header-rows: 1

   * - clock
     - after the tree builder (ps)
     - balanced mean (ps)
     - spread (ps)
     - stages
   * - clk_root
     - 201
     - 392
     - 16
     - 5
   * - clk_core
     - 399
     - 399
     - 21
     - 0
   * - clk_half
     - 351
     - 387
     - 47
     - 1
   * - clk_qtr
     - 327
     - 396
     - 12
     - 3

Setup repair on the balanced tree started at -106 ps (treq_tag, 63 endpoints) and ended with every clock met: clk_root +8.4 ps (treq_phase), clk_core +32.7, clk_half +16.4, clk_qtr +10.1.

Hold
----

Hold repair in the same session as the tree found 1,178 endpoints down to -137.6 ps, nearly all of them sync-reset inputs fed from the clk_root registers. With both corners loaded, the timer gives each gated clock the slow corner's latency up to its gate at the fast corner too, so these misses are not real. Hold now goes to a stage of its own with the fast corner alone (flow/ctt_chan/hold.tcl), as sign-off times it: 138 endpoints from -20.9 ps to +0.9 ps with 252 buffers, most of them on the memories' write data, whose 50 ps hold time the fakeram view asks for.

Open
----

The clk_half spread (47 ps) is the widest of the four. The memories' clock pins sit on trees of their own and arrive about 38 ps after the registers at FF.
