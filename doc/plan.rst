ciampino-ctt specification
==========================

The completion timeout tracker follows every non-posted read that the SmartNIC endpoint sends to its four PCIe Gen5 x4 hosts. For each host it hands out 10-bit tags, keeps one record per tag, matches the completions that come back against those records, passes a context per completion to the DMA write path, and retires each tag exactly once, by its last completion or by a timeout. The block is four identical host-channel partitions (ctt_chan) in a row under a top (ctt_top) that holds the per-function timeout table, the event log and the AXI4-Lite registers. It is built in ASAP7 and runs at 850 MHz.

What the ports and registers do is in doc/interface.rst. This page gives the structure behind them, the clocks, the memories, the floorplan and the budgets. The review of this plan is in doc/design_review.rst.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - SRAMs
   * - ctt_chan
     - one host: clock control, free list, tag state, allocator, two record banks, completion matcher, timing wheel, event queue
     - 2 x fakeram_256x64, 1 x fakeregfile_128x64
   * - ctt_top
     - u_chan0 to u_chan3 (all R0), clock and reset control, function table, event log, AXI4-Lite registers
     - 4 x fakeram7_256x32, 1 x fakeram_256x64

ctt_chan is hardened once and placed four times. The requirements planned 512 tags per partition and about 24,000 cells, with 256 to 768 tags accepted. We use 256 tags (TAGS in ctt_chan), because each record bank keeps a copy of every record (see Record banks), and the 256-entry banks then hold 256 tags. The cell counts of the trial synthesis and the corrected planned sizes are recorded in runs/ and in the Size section below.

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ctt_clock_ctrl
     - clk_root
     - blk_rst capture, phase counter, treq_phase, host reset synchronizer, hold and release, run control with an 8-cycle hold-off, the three gates
   * - ctt_free_list
     - clk_core
     - FIFO of the 256 free tag indices, reset to 0 to 255, one pop and one registered push
   * - ctt_tag_state
     - clk_core
     - per tag: state, generation, slot, copy and untimed flops, with the views that the pipeline, the scanner and the clears read
   * - ctt_allocator
     - clk_half
     - tag handshake, lookup credits and epoch, eight held descriptors matched by tag, lookup answers, deadline, allocation and wheel insert
   * - ctt_record_pipe
     - clk_core
     - the two record banks, read and write grants, copy updates, write queue, forwarding, expiry check candidates
   * - ctt_matcher
     - clk_core
     - header register, overrun, header terms, update-stage decisions for completions and checks, contexts and events
   * - ctt_wheel
     - clk_qtr, clk_half
     - tick counter, wheel RAM, scanner, insert and clear arbiter, clearing of the used rows after the block reset
   * - ctt_event_queue
     - clk_core, clk_half
     - 8-entry event queue towards the top, lost events

Clocks
------

All clocks come from the one pin clk_root and are synchronous. Every derived clock is made by an integrated clock gate (ICG) on clk_root, so the divided clocks are gated copies of clk_root, not flip-flop outputs. Their rising edges are clk_root rising edges, every domain has the same gate-then-tree structure, and skew between domains comes from tree balance alone.

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - made by
     - used for
   * - clk_root
     - 850 MHz
     - block pin
     - phase counters, gate enables, reset pipelines, phase outputs
   * - clk_core
     - 850 MHz
     - ICG in ctt_clock_ctrl, enable run_core
     - header register, matcher, record banks, free list, tag state
   * - clk_half
     - 425 MHz
     - ICG in ctt_clock_ctrl, enable phase and run_half; in the top an ICG with the phase only
     - tag requests, lookups, wheel writes, event queue; in the top the AXI slave, function table, event log
   * - clk_qtr
     - 212.5 MHz
     - ICG in ctt_clock_ctrl, enable phase only
     - tick counter, wheel scan

In the SDC each derived clock is a generated clock on its ICG's output pin with clk_root as master: -edges {1 2 5} for clk_half and -edges {1 2 9} for clk_qtr, so both are high for one clk_root high phase (588 ps). The periods are 1176, 2352 and 4704 ps. No exception is planned between these clocks. A path from clk_core to clk_half gets one clk_root period, as does one from clk_half to clk_core.

Every ctt_clock_ctrl and the top's clock control hold a 2-bit phase counter on clk_root. The counter counts every clk_root cycle. The clk_half gate is enabled in the cycles where counter bit 0 is 1, and the clk_qtr gate where the counter is 3. Only the block reset clears the counter. The block reset reaches all five counters through the same number of clk_root registers, so they leave reset in the same cycle and every clk_half and clk_qtr edge in the block coincides. A host reset never touches a counter. In each partition a clk_root flop of its own drives treq_phase and toggles in step with counter bit 0, and in the top one drives half_phase, so every clk_half interface has its phase at the block boundary. The partition's flop toggles on its own output, because synthesis merged a plain copy with the counter, and the counter sits by the gates while the flop must sit by the south pin (1,020 ps of the 1,176 ps cycle are outside the partition).

clk_qtr runs whenever the block is out of reset, so ticks keep counting. clk_core and the partition's clk_half stop when the partition is idle. Each unit reports a busy term: the allocator while it holds descriptors, owes credits or has an answer in hand, the wheel while it clears rows or has a row waiting for clk_core, the matcher and the record pipeline while any stage, the write queue or a check is valid, and the event queue while it holds events or owes lost pulses. Any busy term, a clk_qtr copy of treq_valid (the wake term) or a reset in progress reloads an 8-cycle hold-off counter, and the partition runs while the counter is non-zero. The clk_core gate is enabled by cpl_valid taken straight from the port (a header that arrives while the gate is closed opens it in time to be captured), by running, by the block reset, and in the cycle after every clk_half edge. The clk_half gate is enabled by the phase and running. treq_ready is high only while both gates are open and the partition is out of reset, so no raw treq_valid path reaches a gate. The wake term is taken on clk_qtr rather than clk_root because treq_valid arrives 1,020 ps into its clk_half cycle, and a clk_root flop would leave it about 120 ps. With tags outstanding and no traffic, the scanner wakes clk_core briefly at each tick for the checks due in that slot.

Crossings between the partition's clocks are designed for the edges that they share. A clk_half signal is seen by clk_core for two cycles, so a hand-out pulse is taken in the first core cycle after the clk_half edge. Signals from clk_core to clk_half are levels (free-list head and count, the event queue's write pointer and entries, the tag state seen by clears). The scanner's rows go from clk_qtr to clk_core, and the clears from clk_qtr to clk_half, held with request and taken toggles. cfg_* is captured on clk_qtr, since clk_half stops when the partition is idle and the tick divider must still reach the tick counter. Every one of these paths is timed in one clk_root period.

In shift mode test_mode drives the test enable (SE) of every ICG, so all clocks become clk_root at 200 MHz with dividers and gates bypassed. The scan-insertion script also ties SE of every clock gate that synthesis infers to test_mode.

Clock tree targets
~~~~~~~~~~~~~~~~~~

The requirements cap insertion from the block pin at SS at 595 ps for clk_core and 715 ps for the divided clocks. Both can't be targets, since 715 - 595 is more than the 100 ps allowed between clocks at crossing flops. So every leaf of every clock, in the top and in all four partitions, aims at one latency at SS, below 595 ps from the block pin. The skew limits (80 ps per domain in a partition, 100 ps across the block and between clocks at crossing flops) are judged on arrivals with the 5% derate applied early and late. The derate alone adds about 0.1 x 450 = 45 ps between registers whose paths part near the root, so the nominal spread is held to +/- 25 ps.

The clock pin is at the middle of the north edge. A balanced trunk along the top strip feeds the clk_root pin at the middle of each partition's north edge and the top's own gate. Inside a partition the tree builder makes one tree from clk_root and one below each ICG, with LVT buffers (BUFx4, BUFx8, BUFx12) and LVT gates (ICGx4). The gated subtrees differ in depth and the clk_root registers hang near the root, so a balancing step then adds one RVT BUFx4 at a time ahead of each early domain (at the gate's clock pin, or at the clk_root registers' own pins) until its mean arrival lies within 8 ps of the latest domain's. In the first routed partition all four domains arrive at 387 to 399 ps at SS from the partition pin (runs/ctt_chan_cts.rst). The project's own scripts measure insertion and skew on flat timing.

Hold is repaired in a session with the fast corner alone. With both corners loaded, the timer gives each gated clock the slow corner's latency up to its gate at the fast corner too, and every reset path from the clk_root registers then shows a false hold miss.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - scope
   * - rst_n
     - block pin, asynchronous
     - everything, phase counters, lookup credits and lookup epochs included; synchronized in ctt_top on clk_root
   * - hN_rst_n
     - host pin, asynchronous
     - partition N's clk_core, clk_half and clk_qtr logic; synchronized in the partition

Flip-flops use synchronous reset, since ASAP7 scan flops have no asynchronous reset. The top synchronizes rst_n with two flops and sends blk_rst to each partition through one register on each side. A reset is held for at least 8 clk_root cycles. During the block reset the phase counters are held at zero and every gate is forced open, so every register sees the reset at clk_root rate. During a host reset the run terms are forced on and the phases still apply. A reset ends on a clk_qtr edge, so the three domains of a partition leave reset together. No reset covers one clock domain alone.

A host reset clears all of the partition's tags, the free list, the record bank pipelines, the wheel scanner, the tick counter and the event queue. It leaves the lookup credit count and the lookup epoch alone, since both count against state in the top, which the host reset does not reach (see Function lookup). At the first clk_half edge of the reset, treq_ready can still be high while fn_req_valid is cleared, so a hand-out there would send no lookup. The allocator does not take it, and no credit is spent on it.

Tags and records
----------------

Each partition has TAGS = 256 tags. The tag on the PCIe link is 0x100 + index. Per tag the partition keeps, in flops:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - state
     - 2
     - free, pending, outstanding, quarantined
   * - generation
     - 2
     - advances at each hand-out
   * - slot
     - 4
     - wheel slot, the low 4 bits of the deadline
   * - copy
     - 1
     - which record bank holds the current record
   * - untimed
     - 1
     - the function's code was 1111: never expires

The record, 64 bits in each record bank, holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [10:0]
     - requester function
   * - [19:11]
     - DMA queue
   * - [32:20]
     - request length in bytes
   * - [45:33]
     - remaining bytes
   * - [62:46]
     - deadline [20:4] (the slot flops hold [3:0])
   * - [63]
     - spare, written 0

State, generation, slot and the untimed bit live in flops, so a host reset clears every tag in one cycle, idle is seen at once, and the scanner can tell a live wheel bit from a stale one without a bank read.

A tag moves free, pending (handed out, lookup in flight), outstanding (record written, wheel bit set), then back to free on its last completion. On expiry it goes outstanding to quarantined, with an expiry event, and the update stage writes it a new deadline taken from the tick that its expiry event carries: the tick count in that stage, or the next one where the tick steps at the end of that cycle. The new deadline keeps the tag's slot, so its wheel bit stays where it is, and its bits [20:4] are that tick's [20:4] + QUARANTINE, plus one more where the slot lies behind that tick's [3:0] (QUARANTINE = 0 acts as 1). The scanner frees the tag at the first check of its slot once that deadline has passed. So the quarantine lasts at least QUARANTINE x 16 ticks from the tick of the expiry event and less than QUARANTINE x 16 + 16, however late the expiry check came, plus any delay of the scan itself. For example, with QUARANTINE = 16 a tag of slot 5 whose expiry check comes at tick 1,000 (tick[3:0] = 8) gets the deadline 1,269 and is freed 269 ticks after its expiry. The free list is a FIFO of tag indices in flops, reset to 0 to 255, with a pop for the allocator and two return ports: the matcher's retire and the scanner's release.

Record banks
~~~~~~~~~~~~

Each partition has two fakeram_256x64 banks, A and B, and each keeps a row for every tag. The copy flop of a tag names the bank whose row is current. A read always goes to the current copy. A write always goes to the bank that is not being read in that cycle, and sets the copy flop to that bank. So in every core cycle one read and one write can proceed, whatever the tags, and a run of completions to tags of one bank no longer starves allocations (case 1 of the second review).

Every record access goes through one pipeline in grant order:

.. list-table::
   :header-rows: 1

   * - core cycle
     - completion
   * - 0
     - header register at the port
   * - 1
     - tag decode, copy flop read, read grant, SRAM address and control registered into the macro
   * - 2
     - SRAM read (218 ps typical), data registered
   * - 3
     - state read, byte-count update with same-tag forwarding, new state written
   * - 4
     - context and event assembly, write-back queued
   * - 5
     - context output register drives ctx_valid and ctx_data

The context leaves 6 clk_core edges after the header's launch edge, inside the 7-cycle limit. No stage can be added, so long paths are fixed in the RTL.

Reads are granted one per core cycle: a completion read always wins, so the context latency never varies, and an expiry check takes any cycle that no completion needs. Writes are granted one per core cycle, in this order: a completion's write-back, an allocation, an expiry's record update. A write with no read in its cycle goes to bank A. Write-backs wait in a four-entry write queue, which never holds more than one entry, because write-backs have the first grant and come at most every other cycle. The expiry update waits in a register of its own, and a check starts only when no other check is in stages 1 to 3 and that register is empty. The update stage takes a same-tag record from the later stages, from the write queue and from every write granted in the read's own cycle and the next (forwarding), since such a write has already left the queue but is not yet in the bank that the read used. The tag state for the update stage is read one cycle early and corrected for the commit ahead of it, and the deadline compare is also made a cycle early, which can only delay an expiry. So grant order is the order in which races resolve, which is what "bank order" means in the requirements.

Headers are at least two core cycles apart, so a partition needs one completion read per two core cycles, at most one write-back per two core cycles, and one allocation write per clk_half cycle. That is two writes in two core cycles, which the one write per core cycle covers at full rate with expiry checks on the spare read cycles. A header in the cycle after another breaks the input contract and is dropped and reported.

Byte-count update
~~~~~~~~~~~~~~~~~

The payload of a completion is min(Byte Count, Length x 4 - Lower Address[1:0]). The header terms (payload, Byte Count, last) are computed in cycles 1 and 2 from the header register alone. Cycle 3 has only the record's remaining bytes (from the SRAM register or a forwarded update), one 13-bit compare with Byte Count, the state decision, and the new remaining bytes, which are Byte Count - payload and so are also prepared in cycle 2.

Timing wheel
~~~~~~~~~~~~

The wheel RAM (fakeregfile_128x64, write on clk_half, read on clk_qtr) holds 64 tags per row and 4 rows per slot, so 16 slots use rows 0 to 63 and rows 64 to 127 stay idle. Row {slot, index[7:6]} holds the bit of tag index in column index[5:0].

A tick is TICK_DIVIDER + 1 clk_qtr cycles. At each tick the scanner reads the 4 rows of slot tick[3:0] on the read port. For each row it keeps the bits of tags that are outstanding or quarantined in this slot and not untimed, using the state and slot flops, and sends a check for each kept bit to the record pipeline. A check reads the record and compares the deadline {record deadline, slot} with the tick count modulo 2^21: the deadline has passed when (tick - deadline) mod 2^21 < 2^20. An outstanding tag whose deadline has passed is expired (event, quarantine, new deadline, see Tags and records). A quarantined one is released to the free list. Bits of tags that are neither live in this slot nor pending are queued as clears.

Inserts and clears share the write port as masked writes. Inserts go first, and clears take only cycles that no insert needs, since one port can't take an insert and a clear for every tag at full rate. Correctness never depends on a clear. The arbiter decides each clear from the state and slot flops in the cycle it writes: a bit is cleared only if its tag is free, or outstanding or quarantined in another slot, and a pending tag's bit is never cleared. So a clear can't remove the bit of a tag that was handed out again.

A read and a write of one row in one cycle return the old row. That order is free, because an insert always lands at least one tick ahead of the current tick and a clear only removes bits that the scanner ignores.

Deadlines
~~~~~~~~~

The tick count is 21 bits, and timeouts are 20 bits, so a deadline is never more than half the count's range ahead. With the reset tick of 25 us, 2^20 - 1 ticks are 26 s, which covers every PCIe Completion Timeout range (code 1110 needs 17 s to 64 s), and code 0001 (50 us to 100 us) gets 3 ticks. This answers case 3 of the second review. A function with code 1111 gets no wheel insert and its tag is untimed, so it never expires (case 4).

Function lookup
~~~~~~~~~~~~~~~

The allocator sends one lookup per hand-out: fn_req_tag = {epoch[1:0], index[7:0]} and fn_req_func. The top answers on fn_rsp_* with the same tag, the timeout in ticks and the untimed flag. The allocator keeps the descriptor of each lookup in flight in one of eight entries, matched by tag when the answer comes, and treq_ready also needs a free entry. The partition drops an answer whose epoch is not its current epoch or whose tag is not pending. The epoch counts host resets, so an answer to a lookup from before a host reset can't be taken for a new tag of the same index (DR-6). The epoch has two bits, so an answer that is older than four host resets would pass. That can't happen, because the top answers a lookup within 4 clk_half cycles plus one cycle per AXI table access that holds it, while four host resets take at least 4 x 12 clk_root cycles.

Lookups are flow controlled by credits. The top has an eight-entry buffer for each partition and sends an fn_credit pulse each time it takes a lookup from that buffer into its replica. After the block reset the partitions have no credit. The top first clears the function table and then sends each partition seven credits. The allocator hands out a tag only with a credit in hand. An AXI write to the table takes one cycle of every replica, and an AXI read one cycle of replica 0, and the lookups wait in the buffers meanwhile. No lookup is ever lost, which answers case 2 of the second review. A credit comes back five clk_half cycles after it was spent (the partition's request register, the top's request register, the credit register, the partition's credit register and its treq_ready register), so seven credits keep one lookup per clk_half cycle going, with two cycles to spare for lookups held by the AXI slave. The first trial used four credits and handed out only 0.81 tags per clk_half cycle.

Event queue
~~~~~~~~~~~

Each partition has an 8-entry event queue on clk_half towards the top. It sends an event (one ev_valid pulse) only in a cycle in which its own register of ev_ready is high. The top registers each event at its port and queues it in six entries, and drives ev_ready high only while at most two entries are taken, which leaves room for the three events that can be in flight on the registers between them. Events of the matcher can't wait, so the matcher drops one when the queue is full and pulses sts_lost. An expiry waits instead: the scanner holds a check while the queue has fewer than two free entries, so no expiry is lost.

Protocol models
---------------

We checked the tag protocol and the record pipeline in Murphi before the record pipeline's RTL was written (model/, run by make model, outside CI). The message model follows one host with 2 tags, 2 lookup credits, a 2-entry event queue and one host reset. It checks that every tag retires once, that a context goes only to an outstanding tag and carries the record and generation of the read that owns it, that a lookup answer is applied only to its own request, and that a pending tag can always still become outstanding and an outstanding one retire. It leaves out time, overrun, AXI traffic to the function table and the block reset. It passes with 781,560 states in about 20 s.

The pipeline model runs the record pipeline and the wheel cycle by cycle with 2 tags, 2 wheel slots and a 2-bit tick count. It checks that the update stage sees the newest record of its tag, that the current copy holds the newest record, that an outstanding tag always has its wheel bit, that no tag expires early or is left behind its deadline, and that no queue or register overruns. To finish in five minutes it gives the two tags reads of fixed length, sends headers only to tags in use, lets ticks come only while the scanner is idle, clears wheel bits in every free write cycle and has no liveness check. It leaves out the host reset, the lookup path, the event queue and clock gating. It also moves a quarantined tag's deadline on by QUARANTINE rotations from its old deadline, not from the tick of the expiry as the RTL does, because its 2-bit tick count has no room for the longer quarantine, so it does not check how long a quarantine lasts. It passes with 8,768,880 states in about 150 s.

The pipeline model found two faults in the first version of this plan, and make model with FIXES=false still shows both:

- A read missed a write of its tag granted in its own grant cycle or the next one, because that write goes to the other bank and leaves the write queue before the update stage. A partial completion 3 or 4 cycles after the one before it was then taken as a byte-count mismatch. The RTL now forwards such writes to the update stage (see Record banks).
- An insert written at the edge where the scanner reads its row is missed for a whole rotation, since the read returns the old row. In the RTL this can't happen: the allocator computes the deadline from the current tick and writes the insert at the next clk_half edge, while the scanner reads the first row of a slot two clk_half edges after the tick has moved into it. The expiry run keeps a case for it, with one-tick timeouts on ticks of four clk_qtr cycles.

The models also showed that every write decided at the update stage must reach the write side in the order in which it passed that stage, that the expiry update needs a register of its own, that the descriptor of each lookup in flight must be held until its answer comes (the allocator's eight entries), and that the 2-bit lookup epoch is safe only because every lookup is answered before a partition can go through four host resets (see Function lookup).

Partition ports
---------------

The south ports carry the block's names without the hN\_ prefix (cpl_valid, cpl_hdr, ctx_valid, ctx_data, treq_valid, treq_desc, treq_ready, treq_tag, treq_phase) and host_rst_n for hN_rst_n. The partition's treq_tag is the 8-bit tag index, and the top adds tag[9:8] = 01, so that no partition output is a constant. The north ports are:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk_root
     - in
     - 1
     -
     - from the top's trunk
   * - blk_rst
     - in
     - 1
     - clk_root
     - block reset, active high
   * - fn_req_valid, fn_req_tag, fn_req_func
     - out
     - 1, 10, 11
     - clk_half
     - lookup
   * - fn_credit
     - in
     - 1
     - clk_half
     - one lookup credit returned
   * - fn_rsp_valid, fn_rsp_tag, fn_rsp_timeout, fn_rsp_untimed
     - in
     - 1, 10, 20, 1
     - clk_half
     - lookup answer
   * - ev_valid, ev_data
     - out
     - 1, 61
     - clk_half
     - event, evt_data[60:0]; the top adds the host and code bit 3, which is 0
   * - ev_ready
     - in
     - 1
     - clk_half
     - the top takes the event
   * - cfg_tick_divider, cfg_quarantine
     - in
     - 16, 8
     - clk_half
     - from the registers
   * - sts_idle, sts_lost
     - out
     - 1, 1
     - clk_half
     - to the registers
   * - test_mode, scan_en, scan_in, scan_out
     - in, in, in, out
     - 1, 1, 2, 2
     - clk_root in shift
     - test

Every signal between a partition and the top is registered on both sides, so each hop is one register-to-register path.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ctt_top_clock
     - clk_root
     - rst_n synchronizer, block reset pipeline, phase counter, half_phase, top clk_half ICG
   * - ctt_regs
     - clk_half
     - AXI4-Lite slave, configuration, status, event counters, the 15 timeouts
   * - ctt_function_table
     - clk_half
     - four replicas of the 2,048 codes, one per partition, lookup buffers and credits, clearing after reset
   * - ctt_event_log
     - clk_half
     - merges the four event queues round robin, adds the host number, and keeps a 256-entry log in SRAM towards evt_*

Each function's timeout is the 4-bit PCIe Completion Timeout Value code. Eight codes fill a 32-bit word, so one 256x32 bank holds all 2,048 functions, and the four banks are replicas, one per partition. Each partition then gets one lookup per clk_half cycle with no arbitration. The code selects one of 15 programmable timeouts of 20 bits in ctt_regs, and code 1111 marks the function untimed.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - use
     - clocks
   * - 8 (2 per partition)
     - fakeram_256x64
     - tag records, one copy in each bank
     - clk_core
   * - 4 (1 per partition)
     - fakeregfile_128x64
     - timing wheel
     - write clk_half, read clk_qtr
   * - 4
     - fakeram7_256x32
     - function codes, one replica per partition
     - clk_half
   * - 1
     - fakeram_256x64
     - event log
     - clk_half

fakeregfile_128x64 is the kit's two-clock register file with a per-bit write mask (8.36 x 33.6 um). Its shipped Verilog has the wrong ports, so the project writes its behavioural model (rtl/fakeregfile_128x64.sv, used only in simulation). The kit's SRAM views are typical only, so sign-off derates them by 10%, and figures that rest on SRAM timing are estimates. None of these macros has a GDS, so each is a black box at DRC and LVS.

Port budgets
------------

The block's budgets are the requirements' and stand in the locked limits. The partition's budgets are derived from them. The top spends at most 80 ps on the host ports (a buffer and a short wire from the south strip to the partition pin above it), so the partition gets the rest:

.. list-table::
   :header-rows: 1

   * - partition port
     - clock
     - block budget
     - partition budget
   * - cpl_valid, cpl_hdr
     - clk_core
     - 530 ps in
     - 610 ps in, leaving 531 ps to the header register after 35 ps uncertainty
   * - ctx_valid, ctx_data
     - clk_core
     - 470 ps out
     - 550 ps out
   * - treq_*
     - clk_half
     - 940 ps each way
     - 1,020 ps each way
   * - north clk_half ports
     - clk_half
     - registered in the top
     - 1,352 ps each way, leaving 1,000 ps inside the partition
   * - blk_rst
     - clk_root
     - registered in the top
     - 600 ps in

Both sides of a north hop are registers, so a hop has 2352 - 71 ps for the partition's part, the wire of up to about 300 um and the top's part. In shift every port has 2.0 ns each way (40% of 5 ns).

Floorplan
---------

::

               north edge: clk_root, rst_n, s_axi_*, evt_*, half_phase, test ports
    +----------------------------------------------------------------------+
    | top strip: clock trunk, top logic                                    |
    |   [tab0]            [tab1]     [log]     [tab2]            [tab3]    |
    +-------------+---+-------------+---+-------------+---+----------------+
    | u_chan0     |10 | u_chan1     |   | u_chan2     |   | u_chan3        |
    | [wheel]     |um |             |   |             |   |                |
    | [bank A] .. [bank B]          |   |             |   |                |
    +-------------+---+-------------+---+-------------+---+----------------+
    | south strip: buffers for the host ports                              |
    +----------------------------------------------------------------------+
               south edge: h0_* | h1_* | h2_* | h3_*

The die is near 2.5:1 with the partitions in a row. Utilization is cells, taps and macros over the core, measured on the floorplan after the scan swap, and starts at 52% in the partitions. Channels between partitions are 10 um, have no rows and hold only top wiring. In ctt_chan, record bank A sits at the south-west corner (MY, pins facing east) and bank B at the south-east corner (R0, pins facing west), next to the matcher and the host pins between them. The wheel RAM sits at the north-west, one 2.16 um halo above bank A so that its lowest pin keeps its spacing to the bank's obstruction, with its pins facing east, near the allocator and scanner. The free list and tag state sit in the lower middle by the treq pins, and the event queue and lookup registers by the north pins. In the top, replica N sits right above partition N, and the log sits at the middle by the AXI and event pins.

The trial netlist sets the sizes. The partition's cells take 5,784 um2 after the scan swap and its memories 1,655 um2, so at 51.9% the partition is 116.86 x 133.11 um (a core of 112.54 x 128.79 um with 2.16 um margins). Its height follows from its width as h = 1.6 w - 54 um, which is what the 2.5:1 die, the 60 um and 6 um strips and the 10 um channels leave. The channels are 10.008 um, so that each partition's origin sits on the 0.048 um M5 track pitch and the top's pins share the partitions' tracks. The north strip is 59.94 um high, set by the 42 um memories, and the south strip 5.94 um. With the current partition the die is 497.45 x 198.99 um (2.50:1). This outline is frozen since RTL freeze and is the goal on the die area (at most 15,560 um2 a partition and 99,000 um2 for the die): the floorplan scripts give the partition's core as 2,084 sites by 477 rows and the die's dimensions as fixed numbers, and the utilization and channel widths are measured figures of the floorplan check. The memories have 2.16 um halos, and a 5.4 um strip at 50% density along each memory's pin edge guides global placement. Pins are on M5 at a 0.192 um pitch, the south pins centred between the banks.

ctt_chan routes signals and supply on M1 to M5, with its supply pins on M5 straps. ctt_top routes on M1 to M7 and runs its M6 and M7 grid over the partitions, joining their M5 pins. The top is fed where the chip grid's M8 straps, at a 40 um pitch, cross its M7 straps. The 3% IR budget is split 0.5% to each partition and 2.5% to the top, since their drops add. The partition's own grid drops about 0.2% at its workload, so most of the budget goes to the top's longer path from the M7 straps.

Modes and test
--------------

func runs at 850 MHz. In shift, clk_root runs at 200 MHz with test_mode and scan_en at 1. ASAP7's scan flop SDFHx1 has only QN and no reset, so our own odb script swaps flops after the floorplan and stitches chains by location after global placement. Each partition has two chains and the top two, ten at the block pins. A chain stays within one clock subtree or crosses it through a lockup latch (DLLx1), and no chain ends on a synchronizer's first stage. A block reset follows shift, since the phase counters hold scan data.

Budgets and risks
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - matcher update stage
     - one clk_core cycle, 1176 - 35 ps, for clock-to-Q, a 13-bit compare, the forwarding mux, the state decision and setup, at SS with 5% OCV
   * - header capture
     - 1176 - 530 - 35 = 611 ps for the top buffer, the partition buffer and setup
   * - wake path cpl_valid to core ICG
     - about 290 ps after the ICG's own delay, enable setup and derate, less the clock latency below the gate: with ICGx2's 75 ps enable setup and a 300 ps subtree, 160 to 200 ps are left for the buffer, the wire and the gates
   * - partition to top hop
     - 2352 - 71 ps for up to about 300 um
   * - record bank cycles
     - one read and one write per core cycle; at full rate one completion read and two writes per two core cycles
   * - wheel writes
     - 1 insert per clk_half cycle at most; clears use what is left
   * - idle standard-cell power
     - at most 15% of full load; only clk_root to the gates, the clk_qtr logic and the top's clk_half tree toggle
   * - IR drop
     - 0.5% partition, 2.5% top, at the requirements' macro powers

The known risks are the one-cycle byte-count update with forwarding, the clk_half lookups between gates about 170 um apart, and the root gates under the insertion cap. To these we add the balance of three subtrees in each partition against derated skew limits.

Size
----

The flops that scale with TAGS are 10 per tag in the tag state and 8 per tag in the free list, 4,608 at 256 tags, out of 7,197 in the partition. The trial synthesis (runs/ctt_chan_place.rst, runs/ctt_top_place.rst) gave these counts, so the planned sizes are corrected to them:

.. list-table::
   :header-rows: 1

   * - level
     - requirements' estimate
     - synthesized
     - planned from now on
   * - ctt_chan, at TAGS = 256
     - about 24,000 cells
     - 47,092 cells (4,984 of them buffers), 5,645 um2 of cells and 1,655 um2 of memories
     - 47,000 cells
   * - ctt_top, own logic
     - about 13,000 cells
     - 18,331 cells, 2,349 um2 of cells and 2,064 um2 of memories
     - 18,000 cells
   * - block
     - about 109,000 cells
     - 206,699 cells
     - 206,000 cells

ASAP7 maps the 256-way selects of the tag state and the per-tag update logic into many small cells, which is most of the difference. TAGS can't be raised to come nearer the requirements' 512, because each record bank holds a copy of every record and has 256 rows, and no logic is added to reach a size. The specification's planned sizes (48,000 cells for the partition and 26,000 for the top) hold these counts within the 1.5 times that synthesis may reach.

RTL freeze
----------

The RTL was frozen at commit 429dede. The first routed runs of both levels (runs/ctt_chan_route.rst, runs/ctt_top_final.rst) called for no RTL change. From then on an RTL change needs a reason from a report, a review or a failing test, and the die outline of 497.45 x 198.99 um (98,987 um2) stands beside the specification's limits.

One change has been made since. A testbench case that holds hN_treq_valid high into host resets failed at both levels, because a hand-out in the first cycle of a host reset took a lookup credit whose lookup was never sent (runs/credit_leak.rst). Commit fe19002 gates the hand-out with the reset. Release 1.0 was built from synthesis after it, so every released layout holds the fix.

Releases
--------

A release is the layout of one commit, signed off at both levels. The README lists them with the commit and the run that signed each off.

.. list-table::
   :header-rows: 1

   * - release
     - change
     - how it is built
   * - 1.0
     - the design as frozen, with the credit fix
     - the flow from synthesis (flow/ctt_chan, flow/ctt_top)
   * - 1.1
     - EXPIRY_COUNT_N registers, spare cells at both levels
     - ECO stages on the routed databases of 1.0
   * - 1.2
     - five faults of the testbench and its reference model fixed, hand-off views committed
     - the layouts of 1.1, unchanged
   * - 1.3
     - the quarantine counts from the tick of the expiry event
     - a functional ECO on the partition's routed database of 1.2; the top's layout of 1.1

A later release never runs the flow again from synthesis. Its change is made as an ECO on the routed databases that the 1.0 flow builds, so that base must stay buildable from the checkout. rtl/, tb/, the constraints and every 1.0 stage script keep their content, and since a stage reruns only when the content of an input changes, make finds the 1.0 databases up to date or builds them again exactly as they were. A release's RTL and bench changes are patches in eco/ (for 1.1, eco/1.1/rtl.patch and eco/1.1/tb.patch), which make applies in order to a copy of rtl/ and tb/ in build/1.1 (flow/scripts/release_sources.sh). Its ECO stages read the 1.0 databases and write into folders of their own, and it has its own sign-off configurations with the same locked limits and a [frozen] table whose start is the 1.0 database. ``make signoff`` builds 1.0, applies the 1.1 stages and signs off 1.2 on their layouts.

Release 1.1 stages (flow/release.mk, flow/release_chan.mk, flow/release_top.mk):

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - script
     - reads
     - writes
   * - ctt_chan
     - spare cells
     - flow/ctt_chan/eco_spares.tcl
     - build/ctt_chan/5_eco2.odb
     - build/ctt_chan_1_1/5_eco2.odb
   * - ctt_chan
     - fill, netlist and parasitics
     - flow/ctt_chan/final.tcl, as in 1.0
     - build/ctt_chan_1_1/5_eco2.odb
     - build/ctt_chan_1_1/6_final.odb
   * - ctt_chan
     - LEF and Liberty views
     - flow/ctt_top/chan_views.tcl, as in 1.0
     - build/ctt_chan_1_1/6_final.odb
     - build/chan_views_1_1
   * - ctt_top
     - synthesis of the 1.1 RTL
     - the 1.0 synthesis, unchanged
     - build/1.1/rtl
     - build/ctt_top_1_1/synth.v
   * - ctt_top
     - functional ECO
     - flow/ctt_top/eco_function.tcl, with eco/1.1/ctt_regs_patch.v
     - build/ctt_top/5_eco.odb and both synthesized netlists
     - build/ctt_top_1_1/5_function.odb
   * - ctt_top
     - spare cells
     - flow/ctt_top/eco_spares.tcl
     - build/ctt_top_1_1/5_function.odb
     - build/ctt_top_1_1/5_route.odb
   * - ctt_top
     - clock balance and hold across the hierarchy
     - flow/ctt_top/eco.tcl, as in 1.0
     - build/ctt_top_1_1/5_route.odb
     - build/ctt_top_1_1/5_eco.odb
   * - ctt_top
     - slew repair, fill, netlist and parasitics
     - flow/ctt_top/eco_final.tcl, whose finishing steps are those of flow/ctt_top/final.tcl
     - build/ctt_top_1_1/5_eco.odb
     - build/ctt_top_1_1/6_final.odb

The 1.0 scripts run again on the 1.1 folders through TOP_BUILD, CHAN_BUILD and CHAN_VIEWS, and each finds its input under the name that the 1.0 flow gives it.

Release 1.2 changes the testbench alone. A seed regression (``make regress``) ran every test of the bench over 200 seeds, 400 for expiry and axi, and release 1.1's bench failed 295 of its 2,600 runs. Every failure traced back to the bench or its reference model, and none to the RTL, so the layouts of release 1.1 are those of release 1.2 and no spare cell is used. eco/1.2/tb.patch applies on top of 1.1's patches in build/1.2, and the 1.2 sign-off configurations judge 1.1's layouts with the 1.2 bench, with [frozen] against 1.1's final databases. runs/regress.rst gives the classes and their fixes.

Release 1.3 changes the partition's RTL (eco/1.3/rtl.patch) and adds a directed quarantine case to the bench (eco/1.3/tb.patch), in build/1.3. Its stages (flow/release_1_3.mk) are:

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - script
     - reads
     - writes
   * - ctt_chan
     - synthesis of the 1.3 RTL
     - the 1.0 synthesis, unchanged
     - build/1.3/rtl
     - build/ctt_chan_1_3/synth.v
   * - ctt_chan
     - the patch's nets and its proof
     - flow/scripts/eco_redrive.py, with eco/1.3/ctt_chan_patch.v
     - both synthesized netlists
     - build/ctt_chan_1_3/eco_redrive/redrive.txt
   * - ctt_chan
     - functional ECO
     - flow/ctt_chan/eco_function.tcl
     - build/ctt_chan_1_1/5_eco2.odb
     - build/ctt_chan_1_3/5_eco2.odb
   * - ctt_chan
     - fill, netlist, parasitics, GDS and views
     - flow/ctt_chan/final.tcl and flow/ctt_top/chan_views.tcl, as in 1.0
     - build/ctt_chan_1_3/5_eco2.odb
     - build/ctt_chan_1_3/6_final.odb, build/chan_views_1_3
   * - ctt_top
     - the block's GDS with the 1.3 partition
     - flow/scripts/write_gds.py
     - build/ctt_top_1_1/final.def, build/ctt_chan_1_3/final.gds
     - build/ctt_top_1_3/final.gds

The 1.3 sign-off configurations judge the partition against release 1.2's final database and the top, whose layout is 1.1's, against 1.0's, as 1.2 did.

RTL change of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

The matcher takes the whole tick count and two more inputs: tick_due from the wheel (the divider count has reached TICK_DIVIDER) and qtr_edge from the clock control (the clk_root edge that ends this cycle is a clk_qtr edge, which is the registered enable of the clk_qtr gate). Their AND, tick_step, says that the tick steps at the end of the update stage's cycle, so the expiry event, which takes its tick a cycle later, carries the next tick. The new deadline is tick[20:4] + QUARANTINE, plus one where the slot lies behind the event's tick (slot < tick[3:0], or slot <= tick[3:0] when tick_step is set). In the synthesized partition this changes the next state of 34 registers: expire_data[62:46] and forward_record[62:46] of the record pipeline, which both take the expiry's record.

Functional ECO of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0's netlist the old sum, deadline + rotations, is one net per bit that both changed registers read. eco/1.3/ctt_chan_patch.v computes the new deadline from registers only (the tick, QUARANTINE, the two slot sources of the update stage, the divider count and TICK_DIVIDER, and the clk_qtr gate's enable), and its outputs take over those 17 nets from their old drivers. flow/scripts/eco_redrive.py finds each net as the one gate output that both registers' cones share and whose cone holds a QUARANTINE register. Seven of the nets carry the inverted sum, so those outputs of the patch are inverted. The script maps the patch with the synthesis's own ABC settings, with parallel-prefix adders, and proves release 1.0's netlist with the patch in place equal to the new netlist at every register, memory and port before the stage edits anything. Synthesis named two registers otherwise in the new netlist (qtr_enable_q after the port that it now drives, and the merged pair s1_span[0] and s1_lower[0]), and the proof pairs them by name. The old drivers of the taken nets stay in place with their outputs open, since a frozen layout removes no cell.

The stage places the patch cells as release 1.1's stages placed new cells (free spans near their connections, every cell of release 1.2 LOCKED), and routes only the changed nets. If setup misses after routing, the patch cells alone are sized and buffered, with every cell of release 1.2 marked dont_touch, and their nets are routed again. The stage fails on a router marker, a setup miss or a hold miss.

RTL change of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds EXPIRY_COUNT_N (doc/interface.rst, AXI4-Lite registers), a change to the frozen RTL made for this release. The event log flags each event that it takes from host N with code 1 (expiry_written, in the cycle of the pop that also gives event_written), and ctt_regs counts the flags in four 16-bit saturating counters beside EVENT_COUNT_N. The read decode maps 0x0080 to 0x008C, and the rest of the address map is unchanged. In the top's synthesized netlist this is 64 new registers with their increment, saturation and event-code logic, and a new next state for 18 registers: s_axi_rdata[15:0], s_axi_rresp[1] and s_axi_bresp[1].

Functional ECO of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so the ECO stage finds the change itself (flow/scripts/eco_cones.py). It maps both synthesized netlists to a cut form, in which every register's output is an input and every register's next state an output, and proves each next state of the new netlist against the old one with Yosys's equiv_simple. Every point but 18 is proven equal, and 64 registers are new. The new registers' fan-in cones are copied from the new netlist into the routed top as new cells. Copying the cones of the 18 changed registers as well would have brought in the whole read multiplexer of ctt_regs again (1,147 cells), so they take a patch instead: eco/1.1/ctt_regs_patch.v computes their new next state from the present one, which is zero read data and SLVERR at 0x0080 to 0x008C in release 1.0, and the new counters. The stage maps the patch with the synthesis's own ABC settings and proves the 1.0 netlist with the patch against the new netlist at the 18 registers before it changes the database. Sign-off's equiv then proves the routed netlist against the new synthesized netlist, and its rtl check against the new RTL.

The new cells go to free sites near the pins that they connect to, where no M1 or M2 wire passes, so that no routed net is disturbed. The cells come from synthesis without the flow's repair, so the finishing stage puts a buffer in front of every group of 16 new loads on a release 1.0 net (u_regs.access_address[2] and [3] drive 64 and 17 of the patch's inputs), and halfway along each partition scan_out wire over 200 um, which the ECO's reroutes had taken over the slew limit in shift. Cells of release 1.0 keep their places, and none is removed. The new registers are scan flops on the clk_half leaf of their nearest ctt_regs register, spliced into top chain 1 between clk_half registers by the least added wire, and only the nets whose pins changed are routed again.

Spare cells
~~~~~~~~~~~

Release 1.1 puts spare cells into both levels so that a later fix can be made in metal alone. They are placed by one script at both levels (flow/scripts/spares.tcl): clusters on a grid no coarser than 30 um over the rows, each standard cell within 30 um of a cluster, and every spare on free sites where no signal wire passes on M1 or M2, one site clear of its neighbours. The routed nets keep their wires, and only the tie nets are routed. Every input, the flops' clock and scan enable among them, is tied low by a TIELOx1 of its cluster, and a TIEHIx1 with its output open gives a fix a constant one. Outputs are open, and the spares and their tie nets are dont_touch. The kit has no 2:1 mux, so an AO22x1 with an inverter on its select serves as one.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - each cluster
     - spares
   * - ctt_chan
     - 20, four columns by five rows over the core
     - four NAND2x1, three NOR2x1, four INVx1, XOR2x2, AO22x1, two AOI21x1, two OAI21x1, two BUFx2, BUFx5, BUFx8 (LVT), two SDFHx1
     - 460, 1.0% of 46,377 cells
   * - ctt_top
     - 51, in the strips north and south of the partitions
     - NAND2x1, NOR2x1, INVx1, XOR2x2, AO22x1, AOI21x1, BUFx2, SDFHx1
     - 408, 1.6% of 25,041 cells

The buffers in the partition are the sizes that its netlist uses most for repair, ports and the clock tree. The top's cells stand in two long strips, so the 30 um rule needs more clusters there, and each holds one cell of every kind.

A metal-only fix cuts a spare's inputs from its tie net, wires the spare's pins to the logic in metal and vias, and leaves the base layers (wells, implants, diffusion, poly and the cells' local interconnect) as they are, so only the metal and via masks are made again. Sign-off's frozen check with keep = ["base_layers"] against the released database judges such a fix.
