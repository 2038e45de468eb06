Release 1.3
===========

Release 1.3 repairs three faults in one new partition layout. The partition's quarantine now counts from the tick of the expiry event, as a functional ECO on release 1.2's routed partition (runs/ctt_chan_eco_function.rst). Flat timing no longer gives the partition-to-top clk_half paths two clk_half periods. Idle power is measured for the whole block, not for one partition. The top's layout is release 1.1's.

How the run went
----------------

The machine was new, so build/ was a link to an empty folder. The stages of releases 1.0 and 1.1 were built again from the checkout (/tmp scripts that call the make targets of scripts/signoff_all.sh, at the same thread counts), then the 1.3 stages, the sign-off outputs, the own checks, the hand-off, and the record and release runs at both levels, each started by hand in this checkout, with HOME empty and only FLOW_HOME, PDK_ROOT, PYTHON_EXE and TMPDIR set. Helpers' bench runs and regressions shared the machine.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - result
   * - release 1.0's partition to GDS (``make chan-final chan-gds CORES=8``)
     - 3,387
     - passed
   * - release 1.0's partition views; release 1.1 of the partition, its GDS and views
     - 151; 984, 162
     - passed
   * - release 1.0's top to GDS; release 1.1 of the top
     - 2,807; 2,808
     - passed
   * - the 1.3 partition's synthesis and the patch's proof (``redrive``)
     - about 100; 773
     - passed: 14,922 points equal
   * - the partition's functional ECO, three runs (runs/ctt_chan_eco_function.rst)
     - 856, 848, 807
     - the first two missed setup by 9.3 and 34.6 ps; the third met it (+0.8 ps, +24.5 at the deadline registers)
   * - fill, GDS and views of the 1.3 partition; the block's GDS with it
     - 142, 6, 142; 12
     - passed
   * - sign-off outputs (``--only parasitics``) of both levels
     - 149, 105
     - passed
   * - idle power, scan shift, SLVT share, floorplan figures, four-state reset
     - 237, 176, 3, 2, 2
     - passed
   * - the block's hand-off; the partition's clock report
     - 1,184; 80
     - passed
   * - flat timing, the block's clock report, the flat timing self-test
     - 578, 410, 357
     - passed
   * - the view check
     - 428
     - passed: 64 classes, every one within 0.5 ps of flat timing, both levels, both modes at SS and FF
   * - ctt_chan_1_3 record run (``--record``, build/signoff/record_ctt_chan_1_3)
     - 1,414
     - SIGNOFF PASS, 30 passed; 19 figures written to runs/signoff.csv
   * - ctt_chan_1_3 release run (build/signoff/ctt_chan_1_3)
     - about 2,050
     - **SIGNOFF PASS**, 32 passed; frozen 6 of 6, equiv, rtl, rebuilt 13 of 13, faults 7 of 7, record 21 of 21
   * - ctt_top_1_3 record run, first
     - about 1,450
     - SIGNOFF FAIL, 29 passed; failed power, ir and levels: it was started at 09:11, before the partition's release run had written build/signoff/ctt_chan_1_3/report.json (09:15), which those checks read; its 19 figures were taken out of runs/signoff.csv again
   * - ctt_top_1_3 record run, second (build/signoff/record_ctt_top_1_3), side by side with the release run
     - about 1,500
     - SIGNOFF PASS, 32 passed; 20 figures written to runs/signoff.csv
   * - ctt_top_1_3 release run (build/signoff/ctt_top_1_3)
     - about 1,600
     - **SIGNOFF PASS**, 33 passed; frozen, equiv, rtl, rebuilt, faults, levels (the partition's release run) and record

A first change of the flat session's constraints (a variable in constraints/ctt_top.func.sdc) changed an input of every top stage, so the next make that reached the top's folder of release 1.1 synthesized the top again and ran its functional ECO again (444 s). Its database came out byte for byte the same, so no later stage ran. The change was taken back, and the flat session resets the multicycles instead (below). The content of flow/scripts/eco_cones.py, an input of the same stage, also changed (a ``--top`` option whose default is the old behaviour).

Quarantine
----------

The bench's new quarantine test (eco/1.3/tb.patch, ``+test=quarantine``, and appended to the backpressure run of the sign-off list by ``+quarantine``, since sign-off allows twelve runs) follows the failing case step by step for QUARANTINE = 1 and 2, and a third case makes an expiry be decided in the clk_core cycle at whose end the tick steps, for a tag whose slot equals the tick's low bits. Release 1.2's RTL fails it; release 1.3's passes:

::

  release 1.2: BENCH FAIL edge 6683 (7862.0 ns): host 0 tag 1ff: handed out again in tick 40, before the end of its quarantine of 16 ticks from its expiry in tick 34
  release 1.2: BENCH FAIL edge 13035 (15335.1 ns): host 0 tag 1ff: handed out again in tick 44, before the end of its quarantine of 32 ticks from its expiry in tick 34
  release 1.3: expiry in tick 34 (slot 12); 0x1FF handed out again in tick 60 (QUARANTINE 1) and tick 76 (QUARANTINE 2)
  release 1.3, tick-step case: expiry event in tick 12, handed out again in tick 43

A scratch copy of the 1.3 RTL without tick_step failed the third case (handed out again in tick 27 after an expiry in tick 12) and passed the twelve sign-off runs without it. The reference model now accepts a quarantined tag back from tick k + 16Q (k the expiry event's tick) to the end of tick k + 16Q + 15, plus the scan's own delay that it already allowed.

Seed regression (scripts/regress.py, every test at its default count, quarantine 200, four jobs): release 1.3 failed 0 of 2,800 runs. Release 1.2's RTL with the 1.3 bench failed expiry 100 of 100 and axi 22 of 100, each first on "handed out during its quarantine": release 1.2 returned even an ordinary quarantine a tick early, since its deadline counted from the old deadline. ``make quarantine-selftest`` runs the quarantine test on release 1.2's RTL in CI and must see it fail.

Flat timing
-----------

The top's constraints give the paths out of the partitions' clk_half outputs ``-start 2`` multicycles for the partitions' views, whose arcs start at their clk_root pin. Flat, those paths start at the partitions' own clk_half registers, and two of their periods were 4,706 ps. scripts/flat_timing.tcl now resets them to one period after reading the constraints, and the check fails if any partition-to-top or top-to-partition clk_half path captures later than one clk_half period after launch or holds before it. Its self-test keeps the multicycles and fails at 4,706.0 against 2,353.0. The constraint files are unchanged, since every top stage and the top's sign-off read them.

::

  flat func SS clk_half to top setup edge            2353.0    <= 2353.0  pass   worst slack at h3_treq_tag[3]  958.8
  flat func SS clk_half to partitions setup edge     2353.0    <= 2353.0  pass   worst slack into u_chan0/u_allocator.treq_tag[4]  239.9
  flat func FF clk_half to top hold edge                0.0    >= 0.0     pass   worst slack at u_log.u_buffer1.arrival_data[55]  76.8
  flat func SS setup u_chanN/clk_core 24.7 (the new deadline registers), clk_root 28.4; hold at FF +6.3 at worst (u_chan1/clk_half)

Nothing missed, so no repair of the top's layout was needed. On release 1.2's layouts the worst partition-to-top path was +3,314.4 ps against the wrong edge and +961.4 ps against the right one. The top's own sign-off on the partition's view gives the same path +963.5 ps.

Idle power
----------

make idle-power measures the top's standard cells with the top's activity and the partition once for each of u_chan0 to u_chan3 with that instance's activity, from the idle and workload runs of the block's bench, at SS. Memories are left out, as before.

::

  standard cells, mW        idle  workload   ratio
  ctt_top                 3.3660    4.2362  79.46%
  u_chan0                 0.7274   16.1965   4.49%
  u_chan1 to u_chan3      0.7275   16.2227 to 16.2561   4.48%
  block                   6.2761   69.1433   9.08%

The top keeps most of its load power in idle because its clk_half gate opens on the phase alone: of its 3.37 mW, 1.57 mW is the clk_half tree and 1.54 mW the clock pins of its clk_half registers. The block meets 15% with room, so the gate was not changed. On release 1.2's layouts the block's figure was 9.05%.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - ctt_chan 1.3
     - ctt_top 1.3
   * - setup at SS / TT / FF, func (ps)
     - +0.8 (treq_phase output; +24.5 into expire_data[62]) / +35.1 / +54.4
     - +33.0 (h3_treq_phase output) / +71.9 / +94.3
   * - hold at FF / SS / TT (ps)
     - +8.7 (a tag state register into a generation register) / +33.8 / +16.2
     - +8.1 (s_axi_bready into u_regs.s_axi_bvalid) / +36.6 / +18.1
   * - power on the workload at TT (mW)
     - 27.75
     - 126.0
   * - cells added, removed, resized, moved; nets rerouted (frozen)
     - 227, 0, 0, 0; 298, against release 1.2
     - 1,326, 0, 3, 0; 1,145, against release 1.0 (release 1.1's layout)
   * - mutants, all and control
     - 26 of 30, 19 of 20 (survivors 3, 12, 13, 21; 109, as before)
     - 28 of 30, 20 of 20 (survivors 21, 27; Yosys was stopped for memory before it could try them)
   * - coverage, lines and branches
     - 100% (575 of 575), 100% (237 of 237)
     - 100% (831 of 831), 100% (376 of 376)

Not run
-------

Power in shift mode. ``make signoff`` as one run from an empty folder (scripts/signoff_all.sh has the 1.3 steps). No spare cell was used.
