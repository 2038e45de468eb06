ctt_top clock tree, routing and GDS
===================================

This run took ctt_top from its placed database through the clock tree, global and detailed routing, fill and GDS (``make top-gds``), with the partitions bound to views written from the partition's placed database (``CHAN_VIEW_STAGE=3_place``, an outline of 117.83 x 134.73 um) and a stand-in partition GDS streamed from a placed, unrouted partition DEF. The partition's views then give no clock insertion, so the H-tree delays the partitions instead of the top. The balance was also run against a copy of the views with 300 ps of insertion at SS, which is about what the partition's tree is planned to give.

Clock tree
----------

The H-tree has a root under the clock pin, a branch buffer over the middle of each pair of partitions and a leaf above each partition's clk_root pin. The top's clock gate hangs on the root net, and its ten clk_root registers on a tap of their own. The tree builder then builds the trees below the tap and below the gate, and delay stages go ahead of whichever group is early. Arrivals are late ones at SS, and the partitions' figure is the pin's arrival plus the insertion in the partition's view.

.. list-table::
   :header-rows: 1

   * - group
     - before balance (ps)
     - delay stages
     - after balance (ps)
   * - partitions, views without insertion
     - 226.4
     - 6 (at both branches)
     - 380.4
   * - top clk_half registers (below the gate)
     - 380.3
     - 0
     - 378.7
   * - top clk_root registers
     - 198.2
     - 7
     - 379.8
   * - partitions, views with 300 ps of insertion
     - 526.4
     - 0
     - 526.4
   * - top clk_half registers, same views
     - 380.3
     - 6
     - 527.4
   * - top clk_root registers, same views
     - 198.2
     - 13
     - 527.6

After repair, with the views without insertion, the top's 3,223 clk_half registers arrive from 362.1 to 413.6 ps (mean 381.0), the ten clk_root registers at a mean of 382.1 ps and the five memories from 381.5 to 394.2 ps. At FF the partitions' pins read 212 ps and the top's registers 196 to 201 ps, so the top is 11 to 16 ps early there.

Cause and fix
-------------

The first routed pass read no wire capacitance on the H-tree's nets after extraction:

::

   Net clock_root
    Wire capacitance: 0.00

Each H-tree buffer and its output net had the same name, and OpenSTA leaves a net without parasitics when the SPEF name map gives one name to a net and an instance. The nets are now named apart. On that pass the memories' clock pins, hung straight on leaf nets, came 24 to 57 ps late, because each pin loads a net by 25 fF. Each memory now has a BUFx12 of its own, hung on whichever nearby tree net brings it closest to the registers' mean (2 to 15 ps after). Extraction also showed six long nets to the partitions over the 320 ps slew limit (445 ps at worst) that had met it on global-route estimates, so repair at global route now runs with a 40% slew margin. On the next pass that margin found 129 slew misses at global route, and there the treq_valid paths, which had read -887 ps, read -1.4 ps: the view's setup on treq_valid grows to 972 ps with the input slew at the partition pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - run time on 4 threads
     - clock tree 667 s, routing 1,872 s (detailed route 25 min), finishing 81 s, GDS 13 s
   * - global route
     - no overflow on any layer, 4.6% of the resources used
   * - hold buffers
     - 359 after the tree, 346 at global route
   * - detailed route
     - 0 violations, 218,015 vias
   * - setup at SS, extracted
     - clk_root +4.0 ps (h*_treq_phase), clk_half -322.9 ps on h*_treq_tag (36 endpoints, all on the partition's view)
   * - top registers to top registers
     - +190.0 ps setup at SS, +3.8 ps hold at FF
   * - hold at FF, extracted
     - -5.3 ps on one scan input, every other path met
   * - slew
     - six pins over the 320 ps limit, 445 ps at worst
   * - GDS
     - every via of the wiring present (17 kinds, 291,399 placed), the fakeram cells empty

Not checked
-----------

The partition's views come from its placed database, so every figure at the partition's pins is an estimate, and the treq ports are not timed at their real period: the view's setup on treq_valid depends steeply on the input slew (972 ps in one case), which the partition's view should be checked for. The routed result with the slew margin, the shift mode, IR drop, DRC and LVS on the GDS were not run.
