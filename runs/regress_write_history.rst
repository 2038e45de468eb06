Bench fault B: the model's write history cut at eight writes
============================================================

Class B of the seed regression (runs/regress.rst). A fault of the reference model; the design behaves as the specification states.

Failing seed
------------

``test=axi +seed=32`` on release 1.1's bench with every class patch but this one (variant A+C+D+E of ``make regress-classes``, build/classes/ACDE/regress/obj/bench, commit c46821a), run again with ``+debug_axi +debug_handout +debug_expiry``. Release 1.1's own bench fails the same seed in another way (class D); with only this fix left out, 111 axi seeds of 400 fail (runs/regress_classes.rst).

Trace lines
-----------

::

   handout 7467 host 2 tag 11f func 126 t 0..0 timed 0 untimed 1 lookup 32 ticks valid 1 l 32 exp 4611686018427387903..4611686018427387903
   axi write 7497: 103c = 9f992005 strobes 1111 index 32     (function 126: code 15, no timeout)
   axi write 7521: 103c = 2f50099f strobes 1111 index 32     (code 15)
   axi write 7581: 103c = 290f0290 strobes 1111 index 32     (code 9)
   axi write 7789: 103c = f2059292 strobes 1111 index 32     (code 2)
   axi write 8203, 8715, 9043, 9209, 9251, 9357: 103c        (codes 9, 5, 2, 5, 0, 2)
   BENCH FAIL edge 13633 (16038.6 ns): host 2 tag 11f gen 2 did not expire: handed out at edge 7467, latest expected by 12739, 186 clk_half edges of event backlog since

Word 0x103C of the function table holds the codes of functions 120 to 127; the code of function 126 is its seventh nibble. The lookup of host 2's tag 11f was in flight while the axi test's table part wrote that word ten times by edge 9357. The model at the hand-out counted code 15 as possible (untimed); at the end it expected the tag to expire by edge 12739, and the tag never expired.

Cause
-----

The model keeps, for each register, the writes whose effect a lookup may have seen, and a lookup's possible codes are the values of its word over the lookup's window. Each access to the function table stretches the window of every lookup in flight (the model's ``table_access``), so a window can reach back over many writes to one word. The history kept only the last eight writes, so the values of the older ones, here the two writes with code 15, dropped out of the possible set, and the model judged the tag by timed codes alone. The design's lookup had read code 15 and rightly set no timeout. Keeping every write is the only difference between this variant and release 1.2's bench, and release 1.2's bench passes the seed.

Fix
---

tests/regress/classes/write_history.patch (part of eco/1.2/tb.patch): ``write_start`` of the model's register file keeps every write; the comment in its place gives the reason. No check changes.

Regression before and after
---------------------------

From ``make regress-classes`` at commit c46821a (runs/regress_classes.rst: expiry 1 to 400, axi 1 to 400, random 1 to 200 on each variant) and ``make regress`` on both releases (runs/regress.rst):

.. list-table::
   :header-rows: 1

   * - bench
     - failed runs (of 1,000 in the class runs, 2,600 in make regress)
   * - release 1.1 (make regress)
     - 295 of 2,600: expiry 163, axi 127, random 5
   * - release 1.1 with the fixes up to this class (A)
     - expiry 0, axi 127, random 5
   * - the same with this fix (A+B)
     - expiry 0, axi 67, random 5; release 1.1's failures that this step first fixes: expiry 0, axi 60, random 0
   * - release 1.2 without this fix alone (A+C+D+E)
     - expiry 0, axi 111, random 0
   * - release 1.2 (make regress)
     - 0 of 2,600
