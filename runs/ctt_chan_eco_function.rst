ctt_chan release 1.3: functional ECO on the routed partition
============================================================

Run: ``make chan-1.3-gds chan-1.3-views`` (flow/release_1_3.mk) on release 1.2's build/ctt_chan_1_1/5_eco2.odb, four threads, giving build/ctt_chan_1_3/5_eco2.odb, then fill, GDS and views by release 1.0's stages. Commit def3ca5 with the stage fixes of 595cd82.

Release 1.3 changes the deadline that an expiry writes (doc/plan.rst, RTL change of release 1.3). Release 1.2 moved the old deadline on by QUARANTINE rotations, so every tick by which the expiry was held up came off the quarantine. In the failing case of the bench's new quarantine test, 0x1FF expired in tick 34 after 25 ticks behind a full log, and with QUARANTINE = 1 it was handed out again in tick 40 and a late completion for it was delivered as a context of the new read:

::

  BENCH FAIL edge 6683 (7862.0 ns): host 0 tag 1ff: handed out again in tick 40, before the end of its quarantine of 16 ticks from its expiry in tick 34
  BENCH FAIL edge 6683 (7862.0 ns): host 0 tag 1ff: no late event for the completion in tick 44, inside the quarantine

The new deadline counts from the tick that the expiry event carries. The event takes its tick a clk_core cycle after the update stage, so where the tick steps in between, the RTL counts from the next tick (tick_step). A first version that counted from the update stage's own tick let a tag return at k + 16Q - 1 (k the event's tick) in 36 of 1,149 expiries of axi seed 381, and once at the ports in 2,800 regression runs.

Patch
-----

flow/scripts/eco_redrive.py synthesizes nothing itself. It reads release 1.0's synthesized partition and the one of the 1.3 RTL (the 1.0 synthesis, unchanged), finds the 17 nets of the old sum deadline + rotations (for each bit, the one gate output that the cones of expire_data and forward_record share and whose cone holds a QUARANTINE register), maps eco/1.3/ctt_chan_patch.v with the synthesis's ABC settings and parallel-prefix adders, and proves release 1.0's netlist with the patch in place equal to the new netlist at all 14,922 points (every register, memory input and port; Yosys equiv_simple, 773 s). A quick proof at the 34 registers that read the taken nets gave their polarity: seven nets (bits 54, 55 and 57 to 61) carry the inverted sum, and with the patch's outputs as synthesized 14 of the 34 points differ (make chan-1.3-patch-selftest keeps that case as the proof's bad input).

The patch has 156 cells (23 XNOR2, 7 XOR2, 4 MAJ, 29 inverters, the rest AND-OR and OR-AND gates, all LVT). Its inputs are registers only: the tick, QUARANTINE, early_slot and alloc_slot_held with alloc_same, the divider count, TICK_DIVIDER and the clk_qtr gate's enable.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - routed setup, slow (ps)
     - worst path
   * - 1
     - ripple adders (123 cells)
     - -9.3 (8 endpoints)
     - divider count to expire_data[62], 1,474 ps of arrival; an AOI221x1 of the patch driving 10 fF
   * - 2
     - parallel-prefix adders and both sums formed beside the compares (156 cells)
     - -34.6 (7 endpoints)
     - QUARANTINE[1] drives 17.4 fF of patch inputs and wire: 283 ps of slew, 187 ps in the register and 101 ps in the next gate
   * - 3
     - as run 2, each register read through a BUFx4f beside it (71 buffers)
     - +0.8 (the partition's treq_phase output, as before); +24.5 at the 34 deadline registers
     - divider count through its buffer (54 ps) and 17 patch gates to expire_data[62]

Runs 1 and 2 also stopped after their timing summary, on the stage's own report of the deadline registers, which looked the registers up without the database's escaped brackets. The setup repair that the stage holds for a miss (sizing and buffering of the new cells alone, with every cell of release 1.2 dont_touch) ran in run 2 and stopped twice with RSZ-0074 on routes that the detailed route had outgrown, so it now reads placement parasitics. Run 3 needed no repair.

Run 3 (build/ctt_chan_1_3/reports/5_eco2_check.rpt):

::

  figure                                        input     output
  setup WNS slow (ps)                             1.0        0.8
  setup WNS slow, deadline registers (ps)           -       24.5
  hold WNS fast (ps)                              8.6        8.7
  patch cells and buffers                           -        227
  new cells after setup repair                      -          0
  nets taken over                                   -         17
  nets rerouted                                   -          298
  router markers                                    -          0

Each new cell went to the free span nearest the centroid of its connections, every buffer beside its register (largest move from the first place 14.4 um), with every cell of release 1.2 LOCKED through detailed placement. The 17 old drivers keep their places with open outputs, since the frozen layout removes no cell.

Not done: the patch cells were not swapped to RVT after routing, and the 17 old drivers, with the gates that fed only them, still switch and leak.
