Mutant survivors of both levels
===============================

The sign-off ``mutants`` check draws 30 mutants over all modules and 20 more in control logic, runs the twelve bench runs on each, and counts a mutant as caught when a run fails or hangs. The bench of ctt_chan is the top's bench with the mutated partition as ``dut.u_chan0``, so every mutant there is judged at the block's ports. Memories and the bench's variables start at all ones in this check (``+verilator+rand+reset+1``).

The last full runs before this work left six survivors in the partition and five in the top (one more in the partition, 28, was proved equivalent by the check itself). Each was worked through against doc/interface.rst with scan_en and test_mode at 0. Where a legal sequence shows the change at a port, the bench got a directed case in an existing run, and the case was seen to fail on that mutant alone before the full runs. Where no sequence does, the reason is below. The RTL was not changed.

Cause and fix
-------------

Four mutants changed behaviour that the bench never reached, each in a one-cycle race.

ctt_chan 92 keeps the lookup epoch at 0, so an answer looked up before a host reset is taken for the first request after it. The existing case (DR-6 with held lookups) reset the host after tags further down the free order, so the stale answers never met a new entry. The new case ``host_reset_first_tags`` in ``test=host_reset`` passes the whole free order once, so that tags 0x100 to 0x103 come last, with a timeout of one tick, while table writes hold the lookups, and drops the host reset pin in the cycle of the last hand-out. The first four tags after the reset are the same ones with an untimed function, and the mutant expires one of them.

ctt_top 99 lets treq_ready rise while the wheel is still being cleared. That happens only when a host reset is held through the block reset and past the clearing of the function table, since the wheel clearing starts when the partition's own reset ends. ``block_reset_hosts_held`` in ``test=block_reset`` does that, and the mutant hands out three tags whose wheel inserts are dropped, so they never expire.

ctt_top 24 lets a clear remove the bit of a timed tag that is live in the clear's own slot (DR-4). It needs a clear queued from a scan while the tag was free, then the tag's insert into the same row before the clear gets the write port. ``expiry_stream_same_slot`` in ``test=expiry`` uses tags 0x100 to 0x13F once with a timeout of one rotation and hands them out again at the full rate exactly one rotation later, with ticks of eight clk_qtr cycles, so that the scan at the start of a tick queues a clear for a row that the stream then writes into. That clear waits until the stream ends, and by then about twelve withheld tags of its row are live in its slot. The mutant changes column 4 of the row alone, and host 0 starts its stream so that 0x104 is among the twelve, while the other hosts start at other places in the row.

ctt_top 96 inverts the untimed flag that the update stage takes from an allocation landing between its tag-state read and the update. A check then meets the allocation of its own tag, as untimed, and expires it. ``race_check_allocation`` in ``test=race`` holds a row of twelve live tags in one slot, completes the highest of them shortly before its check, and lets a waiting request take it again with an untimed function, once per rotation over six rotations, from three cycles before the measured phase to two after it. The RTL sees the allocation land on the check in three of the six rounds and leaves the tag, the mutant expires it.

The host-reset case ``host_reset_mid_checks`` was tried for ctt_top 21 and dropped: that mutant touches only the reset of ``check_index``, which is never read before it is loaded again.

Results
-------

.. list-table:: ctt_chan
   :header-rows: 1

   * - mutant
     - change
     - result
   * - 3
     - ``entry_count != 0`` stuck at 0 in the allocator's busy
     - equivalent at the ports. An entry waits only while its lookup holds a credit (credit_count below 7, or credit_q) or its answer sits in rsp_valid_q, and these hand over from one to the next in the same clk_half cycle, so busy never falls while an entry waits. Clocks also run 8 cycles past busy.
   * - 12
     - wheel RAM write enable stuck at 0
     - survives, out of reach of this check. From a RAM that holds a 0 the partition loses every expiry (``test=expiry`` fails 21 times when started from zeros, ``+verilator+rand+reset+0``). The check starts the RAM at all ones, and a wheel with every bit set only adds checks of tags that are already due to be checked, so the expiries stay in their ticks
   * - 13
     - tag 0x19A never goes to pending at its hand-out
     - equivalent at the ports. Free and pending are treated alike by every reader but the clear arbiter, and the only wheel bit that a clear can take from a pending tag is a stale one, since the tag's own insert comes with its allocation, in the clk_half cycle in which it goes outstanding
   * - 21
     - record bit 63 stuck at 0 in the expiry forward
     - equivalent at the ports. Bit 63 is the record's spare bit, written 0 at allocation and only copied after, and no output reads it
   * - 92
     - lookup epoch never steps at a host reset
     - killed by ``test=host_reset`` (host 0 tag 0x100 expired, but its function has no timeout)
   * - 109
     - tag 0x177 never goes to pending at its hand-out
     - equivalent at the ports, as 13

.. list-table:: ctt_top
   :header-rows: 1

   * - mutant
     - change
     - result
   * - 21
     - u_chan2 ``check_index`` not reset
     - equivalent at the ports. check_index is read only with check_valid, which the same reset clears, and it is loaded again in every cycle in which check_valid is 0
   * - 24
     - u_chan0 clear allowed for a timed tag live in the clear's own slot (bit 4)
     - killed by ``test=expiry`` (host 0 tag 0x104: no expiry seen)
   * - 27
     - u_chan1 clear never takes the bit of an outstanding tag
     - survives, out of reach of a check that follows the interface. Bits that stay set only add checks of live tags in their own slot. The one effect at the ports is that a tag with a timeout of 0 can expire a rotation earlier when its insert meets the read of its row, and the interface allows anything within 16 ticks
   * - 96
     - u_chan3 untimed flag inverted for an allocation landing on the update stage
     - killed by ``test=race`` (host 3 tag 0x113 expired, but its function has no timeout)
   * - 99
     - u_chan3 treq_ready ignores wheel_ready
     - killed by ``test=block_reset`` (host 3 tags 0x100 to 0x102 did not expire)

The figures are from ``signoff run signoff/ctt_chan.toml --only mutants --out build/mut_chan_1 -j 3`` and ``signoff run signoff/ctt_top.toml --only mutants --out build/mut_top_1 -j 3`` on commit 976230a, whose bench is the one in this repository.

.. list-table::
   :header-rows: 1

   * - level
     - before, all and control
     - after, all and control
   * - ctt_chan
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - ctt_top
     - 27 of 30, 18 of 20
     - 28 of 30, 20 of 20

The partition's check ran for 550 s and the top's for 948 s, against 1,738 s and 2,897 s for the runs before on a busier machine. With the new cases ``--only lock,design,bench`` passes at both levels (build/bench_chan, build/bench_top), and ``--only coverage`` still covers every line and branch (574 and 235 in the partition, 825 and 370 in the top; build/cov_chan, build/cov_top). The twelve runs take about 20 s of simulation together, 2 s more than before.

In the top's run the check could not try its survivors for equivalence (its Yosys was stopped with exit code -9) nor for differences that no output uses (a time-out after 15 minutes), as in the run before. The equivalence of ctt_top 21 rests on the reasoning above.

Open
----

The interface gives hN_treq_ready 24 cycles after hN_rst_n rises. With the host reset held through a block reset, the RTL clears the wheel for 64 clk_half cycles once the host reset ends and raises treq_ready after 140 cycles. ``block_reset_hosts_held`` prints this figure and does not check it, so the bench passes, and either the interface or the RTL needs a decision.

The chan mutant 92 case has little margin: the stale answer for 0x100 reaches the allocator in the cycle of the new hand-out. A change in lookup latency would let it pass unseen.

Release 1.1
-----------

Release 1.1's bench (eco/1.1/tb.patch) adds background reads of EXPIRY_COUNT_N to test=expiry, test=race and test=backpressure. With it the partition's check caught 25 of 30, under its bar of 26 (build/signoff/ctt_chan_1_1 of the first 1.1 sign-off run). The new survivor was mutant 17, ``clear_held && (untimed[clear_tag] || slot[clear_tag] != clear_slot)`` stuck at 1 in the partition's clear_allowed: a clear may then take the bit of a tag that is outstanding again in the slot being cleared, and that tag never expires. It touches column 7 of the wheel row alone (tags 0x107, 0x147, 0x187 and 0x1C7).

Release 1.0's bench caught it by chance. In the random full-rate part of test=expiry, tag 0x107 came back into its stale slot while a clear of its row was waiting. The directed DR-4 case (expiry_stream_same_slot) never covers columns 6 to 8, 22 to 24, 38 to 40 or 54 to 56. The background reads start the one-tick part ten cycles earlier, which hands out a different number of tags, so the random streams reach the full-rate part in another state and the race no longer happens.

The case expiry_row_clear now closes test=expiry on all four hosts, after the other parts, so their stimulus is unchanged. With ticks of 256 cycles and a timeout of one rotation, the 64 tags of wheel row 0 are handed out within one tick and completed, then handed out again one rotation later right behind 48 tags of row 1, across the start of their old slot's tick. The scan at that tick finds all 64 bits stale and queues a clear, which waits behind the inserts until every one of the 64 tags is outstanding in that slot again. Every tag must then expire one rotation later, never early and never missing. The case checks its own setup too: both streams at one tag per clk_half cycle and the tags in the planned order. On a copy of the RTL with any one column of clear_allowed held at 1 the case fails on all four hosts, for each of the 64 columns, and with both streams moved 40 cycles either way it still passes clean and still fails columns 0, 7, 31 and 63. The expiry run grows from 22,322 to 32,406 clk_half edges, and the twelve runs take 7.6 s together.

.. list-table::
   :header-rows: 1

   * - level
     - 1.1 bench before the case, all and control
     - with the case, all and control
   * - ctt_chan
     - 25 of 30 (mutant 17 survives), 19 of 20
     - 26 of 30, 19 of 20 (one more proved equivalent)
   * - ctt_top
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20, coverage 830 of 830 lines and 374 of 374 branches

The figures with the case are from ``signoff run signoff/ctt_chan_1_1.toml --only lock,design,bench,mutants`` and ``signoff run signoff/ctt_top_1_1.toml --only lock,design,bench,coverage,mutants`` (build/signoff/mut17_chan, build/signoff/mut17_top). The survivors are those of release 1.0: 3, 12, 13, 21 and 109 in the partition, 21 and 27 in the top. As before, the top's check could not try its survivors for equivalence or for differences that no output uses within its time. ``test=expiry +seed=5`` fails in the older one-tick part with the 1.0 and the 1.1 bench alike; the sign-off runs do not use that seed, and the cause is not yet known.

Release 1.2
-----------

Release 1.2's bench (eco/1.2/tb.patch) and its new sign-off seeds (random 11, expiry 5, axi 32 and 2400) keep the bars: ctt_chan 26 of 30 and 19 of 20 in its release run (build/signoff/ctt_chan_1_2 of the clean clone of be3d5c0), with the same survivors 3, 12, 13, 21 and 109; ctt_top 28 of 30 and 20 of 20 with survivors 21 and 27, in ``signoff run signoff/ctt_top_1_2.toml --only bench,coverage,mutants`` at commit be3d5c0 (build/signoff/fn_top_1_2) and in the top's release run of the same clone (build/signoff/ctt_top_1_2). The cause of expiry seed 5's failure is class A of the seed regression (runs/regress_scanner_load.rst), a fault of the bench; release 1.2's sign-off runs that seed.

Release 1.3
-----------

Release 1.3's RTL (eco/1.3/rtl.patch) and bench (eco/1.3/tb.patch, the quarantine cases appended to the backpressure run) keep the bars: ctt_chan 26 of 30 and 19 of 20 in its record run (build/signoff/record_ctt_chan_1_3), with the same survivors 3, 12, 13, 21 and 109 and one more mutant proved equivalent; ctt_top 28 of 30 and 20 of 20 with survivors 21 and 27 in its release run (build/signoff/ctt_top_1_3). The partition's record run drew no mutant on the new tick_step or deadline logic (its mutants.csv names none of tick_step, slot_behind, qtr_edge or tick_due); a scratch copy of the RTL with tick_step removed passes the twelve sign-off runs without the quarantine cases and fails the third quarantine case (runs/release_1_3.rst).
