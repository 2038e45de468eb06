Timing models with on-chip variation inside
===========================================

Run: the twelve model sessions (both levels, func and shift, SS, TT and FF) by ``make -j2 -f flow/handoff.mk`` on their library targets, then ``make view-check`` and ``make view-check-selftest``, all with ``HANDOFF=build/models_work/handoff HANDOFF_WORK=build/models_work/work CHECKS=build/models_work/checks HANDOFF_THREADS=2``, on the routed databases and sign-off outputs of release 1.0 (04e5208). The rest of ``make handoff`` (GDS, LEF, netlists, manifest) was not run. Of its checks, only the two constraint reads of the top, which read the partition's max library, were rerun.

Cause
-----

On release 1.0 the view check failed in both modes at SS and FF. With the constraints' derates the models read setup and hold early, and with or without derates they read the earliest output late::

   view_check   ctt_top func SS derated input to register setup             -68.7 |view-flat| <= 10  FAIL   (h2_treq_valid)
   view_check   ctt_top func SS derated input to register hold              -40.1 |view-flat| <= 10  FAIL   (scan_in[9])
   view_check   ctt_top func SS nominal register to output, earliest         31.3 |view-flat| <= 10  FAIL   (s_axi_arready)

Both come from OpenSTA's write_timing_model. The 1.0 sessions read the constraints, derates included, before they wrote the models, yet the models came out nominal: the command sets the derates aside while it writes. It also writes one clock-to-output arc per output, the latest path's (193 rising_edge arcs for the partition's 193 timed outputs), and its only options are -scene, -library_name and -cell_name.

A derate that the chip team puts on the model's instance can't stand in for the missing one. It scales the clock-to-output and clock tree arcs, which is why the latest output agreed in 1.0, but not the setup and hold values. At each input the setup value lacks 5% of the data delay plus 5% of the capturing clock's insertion, which differs from port to port.

Attempts
--------

1. Derates in the writing session. We wrote the partition's func SS model twice in one session, once with the constraints' derates set and once after unset_timing_derate. The two files were byte for byte the same, so no setting in the session reaches the tables.
2. Derates on the model's instance at the chip, as the view check applied them in 1.0. This is the state measured above, and it leaves setup and hold up to 68.7 and 40.1 ps early.
3. Moved tables. The model session keeps write_timing_model's nominal tables and then times every port itself, with 0 ps port delays and no uncertainty, once with the constraints' derates and once without. Setup, hold and both output edges are taken per port and per rising and falling edge, and the clock tree latency from report_clock_latency. Each table of the written model is moved by the difference between the target figure and the nominal one. The earliest output arc is the latest one moved to the earliest edge, since both leave through the same driver. One session writes four libraries: the hand-off pair with the derates inside (max library with the latest output, min library with the earliest) and the same pair without derates, which the view check times in its nominal condition.

The view check reads each pair with read_liberty -max and -min. It puts the derates on the design around the hand-off pair and 1.0 on its instance, and times the nominal pair without derates. Its classes and its 10 ps tolerance are unchanged.

Two details of the constraints had to change for the model sessions only. The port delays go, since the session sets its own 0 ps delays and OpenSTA can't replace a delay given with a reference pin. The reset inputs' maximum delay goes too, since it would replace the setup check at the first synchronizer stage in the port figures. write_timing_model sets port delays aside anyway, and the nominal max library of each of the twelve sessions is the same as the release 1.0 model apart from its name and comment.

The first full run of attempt 3 passed every class, but the latest output with derates read up to 1.1 ps early at 4 fF, because the tables moved by one offset keep the nominal slope of the output driver. At a heavier load this grows to 5% of the driver's added delay (6.8 ps at 46 fF at SS). The session now takes the output figures a second time with 46.08 fF on every output and moves each load table in proportion to its load. A run of the check with 23.04 fF on the outputs in place of 4 fF, on the partition in func at SS and outside ``make view-check``, shows the effect:

.. list-table::
   :header-rows: 1

   * - outputs at 23.04 fF (ps, model minus flat)
     - one offset
     - offset at two loads
   * - latest output, derated
     - -5.8
     - -2.0
   * - earliest output, derated
     - +2.5
     - -1.6
   * - latest output, nominal
     - -1.9
     - -1.9

The nominal -1.9 ps is write_timing_model's own at that load.

Before and after
----------------

Worst difference (model minus flat, ps) of each class over all ports, func. Shift gives the same figures to within 0.1 ps, and every class passes in both modes.

.. list-table::
   :header-rows: 1

   * - level, corner
     - setup, derated
     - hold, derated
     - latest output, derated
     - earliest output, derated
     - earliest output, nominal
   * - ctt_top, SS, release 1.0
     - -68.7 FAIL
     - -40.1 FAIL
     - -0.3
     - +29.7 FAIL
     - +31.3 FAIL
   * - ctt_top, SS, now
     - 0.0
     - 0.0
     - -0.3
     - -0.1
     - -0.2
   * - ctt_top, FF, release 1.0
     - -41.7 FAIL
     - -24.7 FAIL
     - -0.3
     - +14.4 FAIL
     - +15.2 FAIL
   * - ctt_top, FF, now
     - 0.0
     - 0.0
     - -0.3
     - -0.2
     - -0.2
   * - ctt_chan, SS, release 1.0
     - -58.5 FAIL
     - -23.6 FAIL
     - -0.4
     - +31.4 FAIL
     - +33.1 FAIL
   * - ctt_chan, SS, now
     - 0.0
     - 0.0
     - -0.4
     - -0.4
     - -0.4
   * - ctt_chan, FF, release 1.0
     - -35.2 FAIL
     - -13.4 FAIL
     - -0.4
     - +16.2 FAIL
     - +17.0 FAIL
   * - ctt_chan, FF, now
     - 0.0
     - 0.0
     - -0.4
     - -0.3
     - -0.4

Nominal setup, hold and latest output stay within 0.4 ps, as in 1.0. The worst ports of 1.0 at ctt_top in func at SS, from the comparison files (flat, model, difference)::

   derated   h2_treq_valid                setup            619.5      619.4       -0.0
   derated   scan_in[9]                   hold             142.5      142.5       -0.0
   derated   s_axi_arready                output_min       649.9      649.9        0.0
   nominal   s_axi_arready                output_min       684.1      684.0       -0.1

The self-test fails both wrong pairs, as it must::

   view_check   ctt_chan func SS nominal input to register setup           -261.0 |view-flat| <= 10  FAIL
   view_check   ctt_chan func SS derated input to register setup            -58.5 |view-flat| <= 10  FAIL
   the view check failed the FF pair given as the SS one and the pair without derates given as the hand-off one, as it must

The top's constraint reads pass as before, now with the partition's max library (``pass ctt_top.func.sdc read without a warning of its own ... the partitions by ctt_chan_func_SS_max.lib``).

Cost
----

The model sessions took 92 to 458 s each at two threads, two side by side, against 62 to 297 s in 1.0. The port figures add 13 to 25 s a session at the partition and 80 to 120 s at the top, and the machine carried other work during the run. ``make view-check`` took 185 to 316 s for each mode and corner at the top and 47 to 57 s at the partition.

Not checked
-----------

The setup and hold figures with derates agree to 0.0 ps partly by construction, because the model session and the check's flat side both take them from port slacks. What the check shows independently is that the flat side, with its own generated clocks and memory derates, sees the same figures, that the pair loads and times as max and min library, and that 1.0 on the instance keeps the chip's derates off the model. The TT models are written the same way but not checked, as in 1.0. The check loads the outputs with 4 fF only, and the 23.04 fF run above covers one level, mode and corner.
