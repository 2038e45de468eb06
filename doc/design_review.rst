Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second round of cases was worked on the revised plan. Each case that held is below with its fix and the test or run that covers it. Bench runs are named by their plusargs (for example test=workload).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - DR-1. Single-completion reads at full rate need an insert and a clear of the wheel per clk_half cycle on one write port.
     - high
     - Slot flops per tag let the scanner ignore stale bits without a clear or a bank read. Clears take only write cycles that no insert needs, and correctness never depends on them.
     - test=workload (cycles per completion at most 2.0 on all four hosts), ctt_pipeline model
   * - DR-2. Allocation read and write, completion read and write and a stale check need 5 bank cycles per tag against 4.
     - high
     - An allocation is a write only, a last completion skips its write-back, the scanner checks only live bits. With the two-copy banks of the second round, each core cycle has one read and one write.
     - test=workload, test=one_parity
   * - DR-3. Hosts using functions 0, 512, 1024 and 1536 all hit one function-table bank.
     - high
     - Each function keeps its 4-bit timeout code, so one 256x32 bank holds all 2,048. Four replicas give each partition its own port. AXI writes go to all four.
     - test=workload (functions that shared a bank before, with AXI table traffic)
   * - DR-4. A queued clear lands after the tag was handed out again and inserted into the same slot, so the tag can never expire.
     - high
     - The arbiter decides each clear from the state and slot flops in the cycle it writes and never clears a pending tag's bit.
     - ctt_pipeline model (an outstanding tag always has its wheel bit), test=expiry (re-issue into the same slot)
   * - DR-5. The outside can't tell which clk_root edge is a clk_half edge, so a tag can be given to two descriptors.
     - high
     - hN_treq_phase and half_phase, clk_root copies of the aligned phase counters.
     - every run drives the clk_half ports from the phase outputs; test=block_reset and test=host_reset check them after each reset
   * - DR-6. A lookup answer from before a host reset is taken for the next tag, which then gets the wrong timeout.
     - high
     - A lookup carries its tag and a 2-bit reset epoch. The answer echoes both, and one whose epoch or tag doesn't match a pending tag is dropped.
     - test=host_reset, ctt_messages model
   * - DR-7. A tag request wakes clk_half but the free-list pop on the stopped clk_core repeats a tag.
     - high
     - treq_ready is high only while both gates are open and the partition is out of reset. treq_valid wakes the partition through a clk_root register.
     - test=contract (idle partition woken by one request), placed timing of the gate-enable paths
   * - DR-8. Timeouts of 2^15 ticks or more expire at once under a modulo compare.
     - medium
     - The tick count is 21 bits and timeouts are 20 bits, so a deadline is never more than half the count's range ahead.
     - test=expiry (largest timeout with short ticks)
   * - DR-9. A quarantine of one wheel rotation lets a slightly late completion be matched to the tag's next read.
     - medium
     - The quarantine is a programmable number of rotations. A completion later than the quarantine can't be told from the next owner's, and doc/interface.rst says so.
     - test=expiry (late completion inside the quarantine)
   * - DR-10. A 480 +/- 40 ps clock window spends the skew limits before OCV is counted.
     - high
     - One insertion target of 450 ps for every leaf and a nominal spread of +/- 25 ps, judged on derated arrivals.
     - the project's insertion, skew and crossing-arrival scripts after the clock tree (not run yet)
   * - DR-11. A project-made 128x64 two-clock masked memory can't hold its pins on one edge.
     - medium
     - The kit's fakeregfile_128x64, with our own behavioural model.
     - signoff's macros check, every bench run
   * - DR-12. Headers on consecutive cycles overflow the write buffer.
     - medium
     - Headers are at least two core cycles apart. A header in the cycle after another is dropped and reported.
     - test=contract (back-to-back headers)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - 1. The DMA engine alternates 4 KB data reads and 16-byte descriptor reads, so all data reads get tags of one bank. Their 64-byte completions need a read and a write-back of that bank every two cycles, and allocations to it starve or the write buffer overflows.
     - high
     - Each bank keeps a copy of every record (TAGS = 256), a copy flop per tag names the current one, reads go to it and each write goes to the bank not being read.
     - test=one_parity, ctt_pipeline model
   * - 2. AXI writes to the function table hold lookups, and without flow control a lookup is lost and its tag stays pending for good.
     - high
     - Lookups use credits: seven per partition and an eight-entry buffer in the top for each. AXI table reads of replica 0 hold lookups the same way.
     - test=workload (AXI table traffic during lookups), test=axi
   * - 3. One tick length with 15-bit timeouts can't cover both 50 us and 64 s.
     - high
     - 21-bit tick count, 20-bit timeouts, deadline [20:4] in the record with the slot flops as [3:0]. With 25 us ticks every PCIe range fits.
     - test=expiry (largest timeout)
   * - 4. A function with its timeout disabled can still expire through a stale wheel bit.
     - medium
     - The lookup answer carries an untimed flag, kept per tag in a flop. Untimed tags get no insert and the scanner ignores their bits.
     - test=expiry (function with code 1111)

Models and trial
----------------

The protocol models and the trial netlist changed the architecture in four places, and each change was worked through the same way before it went in.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - A write of a tag granted in a read's own cycle or the next goes to the other bank and leaves the write queue before the read's update stage, so a partial completion 3 or 4 cycles after the one before it is taken as a byte-count mismatch.
     - high
     - Every write granted in those two cycles is a forwarding source of the update stage.
     - ctt_pipeline model (fails with FIXES=false), test=random and test=one_parity (split reads at one header per two cycles)
   * - An insert written at the edge where the scanner reads its row is missed for a whole rotation.
     - medium
     - None needed in the RTL: the insert is written at the clk_half edge after the tick it was computed from, and the scanner's first read of a slot comes two clk_half edges after the tick moves into it.
     - ctt_pipeline model, test=expiry (one-tick timeouts on ticks of four clk_qtr cycles)
   * - A lookup credit comes back five clk_half cycles after it is spent, so four credits hand out only 0.81 tags per clk_half cycle and the workload reaches 2.47 core cycles per completion.
     - high
     - Seven credits and eight-entry lookup buffers in the top.
     - test=workload (1.98 core cycles per completion)
   * - Synthesis merges the treq_phase register with the phase counter's bit 0, which sits by the clock gates, and the wire to the south pin misses the 1,020 ps output budget by 11 ps.
     - medium
     - treq_phase is a flop of its own that toggles on its own output.
     - placed timing of ctt_chan (runs/ctt_chan_place.rst)
