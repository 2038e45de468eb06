Bench fault A: more checks in a tick than the scanner makes
===========================================================

Class A of the seed regression (runs/regress.rst). A fault of the bench's stimulus; the design behaves as the specification states.

Failing seed
------------

``test=expiry +seed=5`` on release 1.1's bench (build/regress/1.1/obj/bench, commit c46821a), run again with ``+debug_expiry +debug_handout``. The failure comes in the expiry test's one-tick part: TICK_DIVIDER = 3 (a tick of four clk_qtr cycles, 16 clk_root cycles), function 91 with a timeout of one tick, host 0 asking for a tag at 25% of its cycles and withholding every completion, and the model's expiry margin cut to 48 clk_root cycles so that each expiry must come within its tick.

Trace lines
-----------

Hand-outs of host 0 (the edge is a clk_root cycle), 19 of them within 80 cycles, five ticks:

::

   handout 13369 host 0 tag 1b8 func 91 t 1..1 timed 1 untimed 0 lookup 32 ticks valid 0 l 16 exp 13370..13441
   handout 13373 host 0 tag 1b9 func 91 t 1..1 ...
   handout 13375 host 0 tag 1ba ...   13377 tag 1bb   13379 tag 1bc   13381 tag 1bd   13383 tag 1be
   (host 0 hand-out edges from 13301: 13301 13307 13325 13341 13349 13357 13359 13363 13369 13373 13375 13377 13379 13381 13383 13389 13391 13405 13413 13421 ...)

The expiries of the same tags fall further behind their windows as the hand-outs crowd, 36 cycles after the window's end at edge 13165 and 76 cycles at 13455, and the first that passes the 48-cycle margin fails the check, though it expires 14 cycles later:

::

   expiry 13165: host 0 tag 18d gen 1 handed out 13057, window 13058..13129, 36 cycles after the latest end
   expiry 13327: host 0 tag 1a3 gen 1 handed out 13195, window 13196..13267, 60 cycles after the latest end
   expiry 13439: host 0 tag 1b0 gen 1 handed out 13301, window 13302..13373, 66 cycles after the latest end
   BENCH FAIL edge 13441 (15812.7 ns): host 0 tag 1b1 gen 1 did not expire: handed out at edge 13307, latest expected by 13427, 0 clk_half edges of event backlog since
   expiry 13455: host 0 tag 1b1 gen 1 handed out 13307, window 13308..13379, 76 cycles after the latest end
   expiry 13467: host 0 tag 1b2 gen 1 handed out 13325, window 13326..13397, 70 cycles after the latest end

Of the 20 tags named in failure lines before the bench stopped (after 20 failed checks, at edge 14081), 19 expired later in the trace, up to 116 cycles after their window's end; the 20th, tag 1fd, failed at the stop itself. The lag grows with the crowding; the run did not show a tag that never expired.

Cause
-----

The scanner checks one tag at most every four clk_core cycles, so a tick of TICK_DIVIDER + 1 = 4 clk_qtr cycles has room for four checks (doc/interface.rst, Expiry and quarantine). Each tag of this part takes a check in its deadline tick and another one a rotation later at the end of its quarantine, in the same slot. Hand-outs two cycles apart put eight tags into one tick, so the scanner fell behind and the expiries came several ticks late, as the specification allows ("more tags fall due in one tick than the scanner can check in it, in which case it comes later and is never lost"). The bench held the design to the tick in a load where the specification does not promise the tick. "0 clk_half edges of event backlog" in the message shows that the event path was not the cause.

Fix
---

tests/regress/classes/scanner_load.patch (part of eco/1.2/tb.patch): the host's stimulus gets ``request_spacing``, and the one-tick part keeps hand-outs 20 clk_root cycles apart, at most one a tick, so each tick holds at most two checks and the specification's tick bound applies. The margin of 48 cycles and the check stay as they were; the part's comment gives the reason. The spacing is set back to 0 after the part.

What the fix leaves out: the one-tick part no longer loads a tick beyond its checks. The overloaded case keeps the bench's general expiry bound of the other parts (margin 256 cycles and the event backlog); no part now measures how late an overloaded tick's expiries may come, since the specification gives no bound for it.

Regression before and after
---------------------------

From ``make regress-classes`` at commit c46821a (runs/regress_classes.rst: expiry 1 to 400, axi 1 to 400, random 1 to 200 on each variant) and ``make regress`` on both releases (runs/regress.rst):

.. list-table::
   :header-rows: 1

   * - bench
     - failed runs (of 1,000 in the class runs, 2,600 in make regress)
   * - release 1.1 (make regress)
     - 295 of 2,600: expiry 163, axi 127, random 5
   * - release 1.1 with the fixes up to this class (none)
     - expiry 163, axi 127, random 5
   * - the same with this fix (A)
     - expiry 0, axi 127, random 5; release 1.1's failures that this step first fixes: expiry 163, axi 0, random 0
   * - release 1.2 without this fix alone (B+C+D+E)
     - expiry 163, axi 0, random 0
   * - release 1.2 (make regress)
     - 0 of 2,600
