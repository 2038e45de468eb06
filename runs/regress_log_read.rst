Bench fault C: the log read as empty while an expiry was still due
==================================================================

Class C of the seed regression (runs/regress.rst). A fault of the bench's sequence; the design behaves as the specification states.

Failing seed
------------

``test=random +seed=11`` on release 1.1's bench (build/regress/1.1/obj/bench, commit c46821a), run again with ``+debug_events +debug_axi +debug_expiry``. At the end of the run the bench drains the block (``drain`` in the bench's reset tasks: every owed event and context out) and then reads LOG_COUNT, which must be exactly 0.

Trace lines
-----------

::

   event 13151: host 2 code 1 tag 193 gen 1 func 532 queue 81 count 1941 status 0 tick 391
   expiry 13151: host 2 tag 193 gen 1 handed out 12163, window 13084..13196, -45 cycles after the latest end
   BENCH FAIL edge 13153 (15473.9 ns): AXI: read of 0010: LOG_COUNT 1, expected 0

The expiry of host 2's tag 193 came at edge 13151, inside its window (13084 to 13196) and 45 cycles before its end: the design was right. The read of LOG_COUNT was issued after the drain had found nothing owed, while the window was still open, and its data, checked at edge 13153, counted the event that had entered the log two cycles before.

Cause
-----

``drain`` counted as owed only the events in the model's queue of expected events that are not optional, and the tags whose lookup was not yet resolved, with the contexts in flight (``owed`` and ``ctx_q``). An expiry that may still come inside its window is in neither. A tag inside its expiry window may or may not have expired yet, so the drain could end while its event was still to come, and the read that follows expected an empty log. The fault is in the bench's sequence, not in the check: once every window has passed, the log must hold exactly what the model says.

Fix
---

tests/regress/classes/log_read.patch (part of eco/1.2/tb.patch): the model gets ``may_expire(e)``, the number of outstanding tags with a timeout whose expiry window starts within 256 edges of e and has not passed its end with the margin; ``drain`` waits, 16 cycles at a time, until none is left before it reads the log. Each wait ends with a tag's window, which is bounded, so the loop has no limit of its own. The exact check of LOG_COUNT stays as it was.

Regression before and after
---------------------------

From ``make regress-classes`` at commit c46821a (runs/regress_classes.rst: expiry 1 to 400, axi 1 to 400, random 1 to 200 on each variant) and ``make regress`` on both releases (runs/regress.rst):

.. list-table::
   :header-rows: 1

   * - bench
     - failed runs (of 1,000 in the class runs, 2,600 in make regress)
   * - release 1.1 (make regress)
     - 295 of 2,600: expiry 163, axi 127, random 5
   * - release 1.1 with the fixes up to this class (A+B)
     - expiry 0, axi 67, random 5
   * - the same with this fix (A+B+C)
     - expiry 0, axi 181, random 0; release 1.1's failures that this step first fixes: expiry 0, axi 23, random 5
   * - release 1.2 without this fix alone (A+B+D+E)
     - expiry 0, axi 33, random 7
   * - release 1.2 (make regress)
     - 0 of 2,600

With this fix and without the table-codes fix (A+B+C), 180 of the 181 axi failures are the bench's watchdog (``the run did not finish in 60000 cycles``): the drain now waits for every tag that may still expire, and the tags whose lookups found the register part's timeouts of 5,300 and 5,400 ticks (class D) keep it waiting past the watchdog. The table-codes fix removes them all (A+B+C+D: 0).
