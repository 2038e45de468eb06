ctt_chan spare cells (release 1.1)
==================================

Release 1.1 adds twenty clusters of spare cells to the routed partition of release 1.0, so that a later fix can be made in metal alone. The stage flow/ctt_chan/eco_spares.tcl reads the routed database before fill (build/ctt_chan/5_eco2.odb), places the clusters with flow/scripts/spares.tcl, routes only their tie nets and writes build/ctt_chan_1_1/5_eco2.odb. The stage of release 1.0 (flow/ctt_chan/final.tcl) then lays the fill, and the rules of release 1.0 write the GDS and the views. The same script places the top's spares, with the top's regions, pitch and mix.

The run used these commands, at 4 threads, and then the sign-off at 8 threads with the views beside it::

   make chan-1.1-spares chan-1.1-final chan-1.1-gds CORES=4
   make chan-1.1-views CORES=4
   signoff run signoff/ctt_chan_1_1.toml -j 8 --out build/signoff/ctt_chan_1_1
   make chan-1.1-spares-selftest CORES=4

The spare stage took 36 minutes (2,150 s), fill 338 s, the GDS 19 s, the six view sessions 46 to 66 s each, and the sign-off 46 minutes. runs/ctt_chan_spares.png is generated from build/ctt_chan_1_1/6_final.odb by ``make chan-1.1-picture`` (flow/ctt_chan/spares_picture.tcl). It shows each spare and a ring round each cluster in cyan.

.. image:: ctt_chan_spares.png

The mix
-------

The partition has 46,377 standard cells without fill, decap and taps, so 1% is 464. Each cluster holds 23 spares and its tie cells, and the twenty clusters give 460 spares (0.99%) and 80 tie cells.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - in all
     - use
   * - NAND2x1, NOR2x1
     - 4, 3
     - 80, 60
     - small logic
   * - INVx1
     - 4
     - 80
     - inversion, and the select of the mux
   * - XOR2x2
     - 1
     - 20
     - parity and compare
   * - AO22x1
     - 1
     - 20
     - 2:1 mux with one INVx1 on its select, since the kit has no MUX2
   * - AOI21x1, OAI21x1
     - 2, 2
     - 40, 40
     - and-or logic
   * - BUFx2, BUFx5
     - 2, 1
     - 40, 20
     - the repair, hold and port buffers that the routed netlist uses most (1,470 BUFx2, 382 BUFx5)
   * - BUFx8 (LVT)
     - 1
     - 20
     - the clock tree's buffer (1,151 in the netlist)
   * - SDFHx1
     - 2
     - 40
     - the flow's scan flop
   * - TIELOx1
     - 3
     - 60
     - every spare input, 16 to a tie cell
   * - TIEHIx1
     - 1
     - 20
     - output open, a constant one for a fix

Every input is tied low, the flops' clock and scan enable included, and every output is open. The spares and their tie nets are dont_touch. Their supply pins are joined first, since global_connect skips dont_touch cells (ODB-0383).

Placement
---------

The cluster points form an even grid over the core, at most 30 um apart (four columns 28.1 um apart and five rows 25.8 um apart). A point on a memory moves to the side of its keep-out, 3 um out from the macro. Each spare then goes to the free span nearest its point, the widest first. A free span holds no cell and lies under no signal wire on M1 or M2 and no via from M1, with a site to spare on each side. The spare inputs are taken in rows from the bottom, and each group of 16 gets a tie cell placed at its centre. Old cells stay locked around the legalizer, which moved nothing (0.0 um).

The farthest standard cell (hold5391) lies 19.9 um from its cluster's box, against the 30 um that the stage allows. The stage stops over that distance. With the clusters 90 um apart, ``make chan-1.1-spares-selftest`` fails as it must::

   Error: eco_spares.tcl, 67 spares: _64709_ lies 51.7 um from the nearest cluster, over 30.0 um

Free spans are scarce where the logic is dense, so the clusters spread. The smallest box is 1.5 x 4.9 um (spare_01) and the largest 19.3 x 15.7 um (spare_13, beside the wheel RAM). The 60 tie nets have 738 um of wire, none longer than 30.4 um.

The first attempt
-----------------

The first version put each spare on the free site that the legalizer found nearest its point. The router stopped on a flop's pin without an access point, next to a new tie cell, and went on after the stage's retry. The stage failed after 63 minutes with 138 markers, 133 of them on M2::

   [ERROR DRT-1231] Pin u_allocator.entry_func\[0\]\[6\]$_DFFE_PP_/SI does not have access point
   eco route: u_allocator.entry_func\[0\]\[6\]$_DFFE_PP_/SI has no access point, the wires of _05894_ go too (attempt 1)
   router markers                  -        138

Of the markers, 101 were shorts. SDFHx1 draws M2 inside the cell, and 58 markers lay between a spare flop and an old M2 wire above it. The other 80 lay on tie nets that found no free track over their pins. We then added the rule that a spare stands only where no signal wire crosses on M1 or M2, and kept a site clear of every neighbour. The second run routed clean in 36 minutes, with no retry.

Sign-off
--------

The sign-off says SIGNOFF FAIL, with 28 checks passed and two failed:

- mutants: 83.3% (at least 85), 25 of 30 caught. Survivor 17 (the clear_allowed condition in ctt_tag_state.sv line 131, stuck at 1) was caught by test=expiry in release 1.0. The check reads only the sources (build/1.1/rtl and build/1.1/tb, with the 1.1 bench patch), so the spares cannot move it. It was not run again on the 1.0 bench.
- record: runs/signoff.csv has no row for ctt_chan_1_1 yet, and the check wants a run with --record.

frozen passes on 6_final.odb of release 1.0 as its start. A trial with eight spares where fill stood, and fill laid again, showed that the placement check counts no fill cell as moved or removed. The same trial failed clock_tree on its two spare flops, which the check counts as added sinks, so the configuration lists the spare flops under except. The figures are 520 cells added (20 fewer than the 540 placed, as many as the tie-high cells with open outputs), none removed, moved or resized, and 60 nets rerouted, which are the tie nets. structure and equiv passed on the trial and in the full run, with no spare listed.

The table compares the release 1.0 run (runs/signoff.csv, build/signoff/ctt_chan) with this one (build/signoff/ctt_chan_1_1/report.json).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - with spares
   * - setup, func SS (treq_phase output)
     - +1.006 ps
     - +1.001 ps
   * - setup, func SS, register to register
     - +38.65 ps
     - +38.22 ps
   * - hold, FF (cpl_hdr[8])
     - +8.691 ps
     - +8.634 ps
   * - hold, TT (cpl_hdr[52])
     - +16.08 ps
     - +15.97 ps
   * - router markers, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - DRC markers judged, and those of stock rules
     - 0, 10,847 in 9 rules
     - 0, 11,075 in 11 rules
   * - placed cells, cell area
     - 46,377, 6,396.9 um2
     - 46,917, 6,454.7 um2
   * - utilization
     - 56.1%
     - 56.5%
   * - wire length, vias
     - 276,622 um, 508,866
     - 277,360 um, 511,132
   * - IR drop
     - 0.167%
     - 0.167%

Every slack moved by less than 0.5 ps, and every item still passes, but setup at SS is 0.005 ps and hold at FF 0.057 ps lower than in release 1.0. No signal net of release 1.0 was rerouted. The mean clock arrival at SS rose by 0.03 to 0.05 ps, which points to the coupling of the new tie wires to the clock and data wires beside them. The stage's own timing, on the flow's extraction, read setup +1.0 ps before and after and hold +8.7 ps before and +8.6 ps after.

The DRC deck ran on 36 of the 168 windows in both runs. LIG.LISD.S.7 (88 markers) and V0.S.1 (22) are new among the stock rules, and each of their markers lies on a TIELOx1 or TIEHIx1 cell, so the kit's tie cells break them by themselves. The other stock rules differ by at most 49 markers.

Not run
-------

No metal-only fix was made on the spares, and the top's spares are outside this run. The project's own checks were not run on the 1.1 partition (flat timing, clock reports, scan shift and the view check), nor was the DRC deck on the other windows (``--seed``).
