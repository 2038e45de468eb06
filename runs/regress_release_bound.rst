Bench fault E: the model's quarantine release ignored a busy event path
=======================================================================

Class E of the seed regression (runs/regress.rst). A fault of the reference model; the design behaves as the specification states (doc/interface.rst, Expiry and quarantine: a quarantined tag returns to the free order at the scanner's first check after its quarantine ends, so its return can be held up in the same ways as an expiry).

Failing seed
------------

On release 1.1's bench the fault showed in one run of 1,000: ``test=axi +seed=300`` (``host 0: tag 152 handed out ahead of tag 1df, which became free earlier``). That run also needs the table-codes fault (class D): it fails on variant A+B+C and passes on A+B+C+E and on A+B+C+D (runs/regress_classes.rst), so over expiry 1 to 400, axi 1 to 400 and random 1 to 200 no seed fails with this fix alone left out. A search over axi seeds 401 to 4400 on variant A+B+C+D (scripts/regress.py on build/classes/ABCD/design.json, commit c46821a, 4,000 runs) found four that do: 2400, 2879, 3001 and 4068, each failing with the message of this class; all four pass on release 1.1's bench and on release 1.2's. Seed 2400 is traced here, run again on that variant's bench with ``+debug_expiry +debug_handout +debug_events``.

Trace lines
-----------

::

   handout 10427 host 0 tag 100 func 51 t 12..12 timed 1 untimed 0 lookup 32 ticks valid 1 l 32 exp 10784..10903
   event 11151: host 0 code 1 tag 100 gen 0 func 51 queue 211 count 111 status 0 tick 137
   expiry 11151: host 0 tag 100 gen 0 handed out 10427, window 10784..10903, 248 cycles after the latest end
   BENCH FAIL edge 12241 (14400.9 ns): host 0: tag 117 handed out ahead of tag 100, which became free earlier
   BENCH FAIL edge 12243 (14403.3 ns): host 0: tag 1e9 handed out ahead of tag 100, which became free earlier
   BENCH FAIL edge 12245 (14405.7 ns): host 0: tag 1c0 handed out ahead of tag 100, which became free earlier
   BENCH FAIL edge 12247 (14408.0 ns): host 0: tag 151 handed out ahead of tag 100, which became free earlier
   BENCH FAIL edge 12249 (14410.4 ns): host 0: tag 179 handed out ahead of tag 100, which became free earlier
   handout 12251 host 0 tag 100 func 78 t 60..60 timed 1 untimed 0 lookup 32 ticks valid 1 l 32 exp 14144..14263

Tag 100 expired 248 cycles after its window had ended, held up by a busy event path, as the specification allows. At the end of its quarantine the model moved it to the free order by its bound, and the design, whose return comes at the scanner's check, handed out five other tags first and tag 100 ten cycles later.

Cause
-----

The model's bound for a quarantined tag's return (``rel_hi``) followed the quarantine's end and a fixed margin, and left out that the scanner's check which returns the tag waits behind a busy event path as an expiry does. An expiry that came late had already shown the hold-up; the return came later than the model's bound, and the model took the design's hand-outs of other tags as an order fault.

Fix
---

tests/regress/classes/release_bound.patch (part of eco/1.2/tb.patch): the model marks the event backlog at each expiry (``release_mark``), and ``release_bound`` moves the return's bound out by two edges for each clk_half edge of backlog since then, plus 16 ticks when there was any, the same allowance that the model's expiry bound gives for a backlog (``backlog_mark``). The widening follows the specification's statement above; the order check itself is unchanged.

Sign-off run
------------

Release 1.2's sign-off runs ``test=axi +seed=2400`` in place of seed 300 (designs/ctt_top_1_2.json and designs/ctt_chan_1_2.json), so that sign-off fails when this fix alone is taken out. It does not fail on release 1.1's bench, whose other faults change the test's stream; seeds 5, 11 and 32 fail there.

No directed case
----------------

The class has no directed case: the bench has no part that holds the event path busy across the end of a quarantine on purpose. The seeds above reach it by chance, five times in 5,000 axi runs. This is listed as a weakness.

Regression before and after
---------------------------

From ``make regress-classes`` at commit c46821a (runs/regress_classes.rst: expiry 1 to 400, axi 1 to 400, random 1 to 200 on each variant) and ``make regress`` on both releases (runs/regress.rst):

.. list-table::
   :header-rows: 1

   * - bench
     - failed runs (of 1,000 in the class runs, 2,600 in make regress)
   * - release 1.1 (make regress)
     - 295 of 2,600: expiry 163, axi 127, random 5
   * - release 1.1 with the fixes up to this class (A+B+C+D)
     - expiry 0, axi 0, random 0
   * - the same with this fix (A+B+C+D+E)
     - expiry 0, axi 0, random 0; release 1.1's failures that this step first fixes: expiry 0, axi 0, random 0
   * - release 1.2 without this fix alone (A+B+C+D)
     - expiry 0, axi 0, random 0
   * - release 1.2 (make regress)
     - 0 of 2,600
