Bench fault D: table words left with the register part's long timeouts
======================================================================

Class D of the seed regression (runs/regress.rst). A fault of the bench's stimulus; the design behaves as the specification states.

Failing seed
------------

``test=axi +seed=32`` on release 1.1's bench with every class patch but this one (variant A+B+C+E of ``make regress-classes``, build/classes/ABCE/regress/obj/bench, commit c46821a), run again with ``+debug_axi +debug_handout +debug_expiry``. Release 1.1's own bench fails the same way at the same edge.

Trace lines
-----------

::

   handout 7953 host 1 tag 133 func 69 t 5400..5400 timed 1 untimed 0 lookup 32 ticks valid 1 l 32 exp 180717..180836
   handout 8003 host 1 tag 127 func 66 t 25..5300 timed 1 untimed 0 lookup 32 ticks valid 1 l 32 exp 8749..177668
   handout 8017 host 3 tag 14a func 69 t 12..5400 timed 1 untimed 0 lookup 32 ticks valid 1 l 32 exp 8365..180900
   axi write 7999: 1020 = 052f9552 strobes 1111 index 25
   BENCH FAIL edge 15919 (18728.1 ns): 1 reads still not completed after 3000 cycles
   BENCH FAIL: watchdog, the run did not finish in 60000 cycles

The axi test's table part sets its own timeouts (codes 2, 5 and 9 at 12, 25 and 60 ticks) and starts its lookups, but until its writes reach a word, the word holds what the register part before it wrote. Functions 64 to 71 (word 0x1020) found codes whose timeouts, written by the register part, are 5,300 and 5,400 ticks: expiry windows that end near edge 180,000, where the run ends near edge 16,000. The trace prints no line for the read that stayed open; its count comes from the bench's end check.

Cause
-----

The bench withholds the completion of a read that may expire, and a read whose lookup may have found one of those long timeouts may expire at any moment of its window, so the bench never completes it, and the end check and then the watchdog fail. The design did what the codes said. The fault is in the part's set-up: its words were not all written before its first lookup.

Fix
---

tests/regress/classes/table_codes.patch (part of eco/1.2/tb.patch): before any lookup, the part writes all 16 words of the function table with codes of its own (0, 2, 5, 9 or 15 in each nibble, drawn from the test's stream). With release 1.2's bench no hand-out of the part has a timeout over 60 ticks. No check changes.

Regression before and after
---------------------------

From ``make regress-classes`` at commit c46821a (runs/regress_classes.rst: expiry 1 to 400, axi 1 to 400, random 1 to 200 on each variant) and ``make regress`` on both releases (runs/regress.rst):

.. list-table::
   :header-rows: 1

   * - bench
     - failed runs (of 1,000 in the class runs, 2,600 in make regress)
   * - release 1.1 (make regress)
     - 295 of 2,600: expiry 163, axi 127, random 5
   * - release 1.1 with the fixes up to this class (A+B+C)
     - expiry 0, axi 181, random 0
   * - the same with this fix (A+B+C+D)
     - expiry 0, axi 0, random 0; release 1.1's failures that this step first fixes: expiry 0, axi 44, random 0
   * - release 1.2 without this fix alone (A+B+C+E)
     - expiry 0, axi 180, random 0
   * - release 1.2 (make regress)
     - 0 of 2,600
