Seed regression of releases 1.1 and 1.2
=======================================

``make regress`` (scripts/regress.py) builds the bench of a release's design file with Verilator, as sign-off's bench builds it, and runs every test of the bench over many values of ``+seed``, each run as sign-off runs it (``+verilator+seed+1 +period_ns=1.1765``), four side by side. A run passes only if it exits 0 and prints BENCH PASS. The regression stands beside sign-off: sign-off's bench, with its twelve fixed runs, stays the judge.

Both runs below are of commit c46821a, on a machine with 15 cores, with ``REGRESS_JOBS=4``. Release 1.1's sources (build/1.1) are release 1.0's rtl/ and tb/ with eco/1.1 applied, and release 1.2's (build/1.2) add eco/1.2/tb.patch; neither depends on the commit.

Release 1.1
-----------

``make regress REGRESS_RELEASE=1.1 REGRESS_JOBS=4``: 2,600 runs in 230 s, 295 failed.

.. list-table::
   :header-rows: 1

   * - test
     - seeds
     - failed
     - first failure message
   * - workload, idle, race, host_reset, block_reset, backpressure, contract, one_parity
     - 1 to 200 each
     - 0
     -
   * - random
     - 1 to 200
     - 5 (11 29 99 107 194)
     - seed 11, edge 13153: AXI: read of 0010: LOG_COUNT 1, expected 0
   * - expiry
     - 1 to 400
     - 163
     - seed 5, edge 13441: host 0 tag 1b1 gen 1 did not expire: handed out at edge 13307, latest expected by 13427, 0 clk_half edges of event backlog since
   * - axi
     - 1 to 400
     - 127
     - seed 3, edge 13633: host 0 tag 121 gen 2 did not expire: handed out at edge 7469, latest expected by 12550, 256 clk_half edges of event backlog since

The failing seeds, in full: expiry 5 6 9 14 17 19 20 21 22 23 24 25 27 29 30 31 34 35 36 37 44 48 50 51 53 54 57 58 63 68 70 71 72 73 76 80 81 82 87 88 90 94 95 100 101 105 107 111 118 119 121 125 130 131 132 133 137 146 148 150 153 155 158 159 161 163 165 167 170 173 176 177 180 181 183 184 185 188 193 194 195 197 199 200 203 204 209 211 213 214 215 221 222 225 228 230 231 232 233 234 235 241 242 243 245 246 248 249 256 257 263 265 268 270 271 274 276 282 283 287 292 294 297 299 300 303 306 307 309 310 311 314 317 328 330 331 339 344 348 351 354 357 358 363 364 365 369 370 371 372 373 374 376 382 386 387 388 391 393 394 395 397 398; axi 3 4 6 7 10 12 15 19 20 23 25 26 27 29 32 37 38 40 41 43 48 53 56 58 59 60 69 70 72 75 78 82 87 97 99 103 105 109 112 113 114 120 121 123 125 131 136 138 141 152 156 158 164 169 178 180 186 190 191 192 194 195 202 206 211 212 213 220 221 225 242 243 246 248 251 252 260 262 269 271 274 276 281 282 284 285 286 287 288 291 294 295 300 301 307 308 310 314 317 320 323 325 326 332 342 343 350 351 353 354 356 357 359 361 364 366 367 368 369 370 373 375 376 380 383 392 395.

The same run on the machine of an earlier session gave the same 295 failures. Release 1.0's bench, which the issue that asked for this release had tried with other seeds, is not the same bench (release 1.1 added background reads of the new registers), so its failing seeds differ from these; it was not run through the regression.

Release 1.2
-----------

``make regress REGRESS_RELEASE=1.2 REGRESS_JOBS=4``: 2,600 runs in 276 s, REGRESS PASS, 0 failed.

Classes
-------

The failures were sorted by cause from traces of the failing runs (the bench's ``+debug_expiry``, ``+debug_handout``, ``+debug_events`` and ``+debug_axi`` lines), not by their messages: one message, "did not expire", comes from three causes. Each cause was a fault of the bench or of its reference model; none was a fault of the design, so the RTL and the layouts do not change and no spare cell is used. Each class has a record of its own:

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - record
     - sign-off run that fails on release 1.1's fault
   * - A scanner_load
     - the expiry test's one-tick part handed out more tags per tick than the scanner may check in it, and the model held the design to the tick
     - runs/regress_scanner_load.rst
     - test=expiry +seed=5
   * - B write_history
     - the model kept only the last eight writes of a function-table word, so a lookup's window lost values it may have read
     - runs/regress_write_history.rst
     - test=axi +seed=32
   * - C log_read
     - the bench read LOG_COUNT as empty while an expiry was still inside its window
     - runs/regress_log_read.rst
     - test=random +seed=11
   * - D table_codes
     - the axi test's table part left function-table words with the register part's timeouts of 5,000 ticks and more
     - runs/regress_table_codes.rst
     - test=axi +seed=32
   * - E release_bound
     - the model returned a quarantined tag at the end of its quarantine, not after the busy event path that holds up the scanner's check
     - runs/regress_release_bound.rst
     - none (see its record)

tests/regress/classes holds one patch a class. ``make regress-classes`` applies them to release 1.1's bench one by one and leaves each out of the full set, and runs expiry 1 to 400, axi 1 to 400 and random 1 to 200 on each variant; the five together are eco/1.2/tb.patch, which the script checks first (``make regress-classes-selftest`` also checks that leaving any one out gives another bench).

The run of ``make regress-classes`` at commit c46821a (about 2.5 minutes a variant, four side by side) is runs/regress_classes.rst, as the script wrote it. In short:

.. list-table::
   :header-rows: 1

   * - variant (release 1.1's bench with these fixes)
     - expiry
     - axi
     - random
   * - none (release 1.1)
     - 163
     - 127
     - 5
   * - A
     - 0
     - 127
     - 5
   * - A+B
     - 0
     - 67
     - 5
   * - A+B+C
     - 0
     - 181
     - 0
   * - A+B+C+D
     - 0
     - 0
     - 0
   * - A+B+C+D+E (release 1.2)
     - 0
     - 0
     - 0
   * - all but A
     - 163
     - 0
     - 0
   * - all but B
     - 0
     - 111
     - 0
   * - all but C
     - 0
     - 33
     - 7
   * - all but D
     - 0
     - 180
     - 0
   * - all but E
     - 0
     - 0
     - 0

Leaving out any of A to D fails runs. Leaving out E fails none of these 1,000 runs: on release 1.1 the class showed only in axi seed 300, which also needs the table-codes fault. A further run of variant A+B+C+D over axi seeds 401 to 4400 (scripts/regress.py on build/classes/ABCD/design.json, 4,000 runs, 3 side by side, commit c46821a) failed four, 2400, 2879, 3001 and 4068, each with the message of class E; release 1.2's sign-off runs take axi seed 2400 in place of 300 (runs/regress_release_bound.rst). Each sign-off run named in the class table fails on the variant that leaves out its class's fix: expiry 5 on all but A, axi 32 on all but B and on all but D, random 11 on all but C, axi 2400 on all but E.

Sign-off runs
-------------

Release 1.2's sign-off bench has the twelve runs: workload, idle, random +seed=11, expiry +seed=5, race, host_reset, block_reset, axi +seed=32, axi +seed=2400, backpressure, contract and one_parity. Release 1.1's had random seeds 1 and 2, expiry 1 and axi 1; the new seeds each fail with one class's fix left out, and seeds 5, 11 and 32 also fail on release 1.1's bench.

What is left
------------

No run of the regression fails on release 1.2. Class E has a fixed seed but no directed case. The regression runs at one clock period (sign-off's, 1.1765 ns) and with Verilator's start values of seed 1 only, as sign-off runs the bench.
