Interface of ctt_top
====================

The completion timeout tracker hands out PCIe tags to the DMA read engine of each of four hosts, matches the completions that come back, passes a context per delivered completion to the DMA write path, and raises an event for every expiry and every completion that can't be delivered. This page gives what is seen at the block's ports and registers. It is written so that the block can be verified from it alone.

Every number that verification needs is given here once. Cycle counts are in clk_root cycles unless a clock is named.

Clocks and phases
-----------------

The block has one clock pin, clk_root (850 MHz, 1176 ps). All other clocks are made inside from clk_root by clock gates, so every rising edge of every internal clock is a rising edge of clk_root.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - rising edges
   * - clk_root
     - 1176 ps
     - every edge
   * - clk_core (per host)
     - 1176 ps
     - every clk_root edge while the host's partition is busy
   * - clk_half
     - 2352 ps
     - every second clk_root edge
   * - clk_qtr (per host)
     - 4704 ps
     - every fourth clk_root edge, on a clk_half edge

Ports on clk_half change and are sampled only at clk_half edges. The block tells the outside which clk_root edges these are. half_phase (north) and hN_treq_phase (south, one per host) are high during exactly the clk_root cycle that ends on a clk_half edge, so the outside samples a clk_half interface at each clk_root rising edge where the phase output was high just before the edge, and drives its new values after that edge. All five phase outputs are equal in every cycle. They start toggling one clk_root cycle after the block reset ends and never stop while rst_n is high. A host reset does not disturb them.

The completion ports (hN_cpl_*, hN_ctx_*) are sampled and driven at every clk_root edge. The partition's own clock is gated off when it is idle, but a header that arrives while it is off is still captured.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - active
     - scope
   * - rst_n
     - low, asynchronous
     - the whole block, including the phase counters, the registers and the function table
   * - hN_rst_n
     - low, asynchronous
     - host N's partition: all of its tags, records, wheel state, tick counter and event queue

Each reset input is synchronized on clk_root by two flip-flops. The ports go quiet within 6 clk_root cycles after hN_rst_n falls and within 8 after rst_n falls. A reset is held inside for at least 8 clk_root cycles after it is seen, and ends on the first clk_qtr edge after that, so the three clocks of a partition leave reset together. No reset acts on one clock domain alone.

While a reset is active no port accepts a transfer. hN_treq_ready, s_axi_awready, s_axi_wready and s_axi_arready are low, headers are ignored, and hN_ctx_valid, s_axi_bvalid, s_axi_rvalid and evt_valid are low (for a host reset, only the host's own ports).

After the block reset ends the top clears the function table to code 0000 for every function, which takes 256 clk_half cycles. The AXI ready signals and every hN_treq_ready stay low until the clearing is done. hN_treq_ready first rises within 600 clk_root cycles after rst_n rises. A header sampled in the cycle in which hN_treq_ready first rises, or later, is processed, and one sampled earlier may be ignored or processed.

A host reset drops every tag of that host without an event and without a context. Events already queued in the partition are lost and not counted. Events that have reached the top's log stay there. Lookups in flight to the top are answered but their answers are discarded. The next tags are handed out from the start of the tag order again (see Tags). The registers, the function table, the event log and the other hosts are not affected. After hN_rst_n rises, hN_treq_ready rises within 24 clk_root cycles if hN_treq_valid is high, and a header sampled in the cycle in which hN_treq_ready first rises, or later, is processed. A header sampled before that may be ignored or processed.

The 24 cycles apply to a host reset alone. If hN_rst_n is held low through a block reset, the partition clears its wheel (64 clk_half cycles) only after hN_rst_n rises, so hN_treq_ready then first rises within 600 clk_root cycles after the later of rst_n and hN_rst_n rising, provided hN_treq_valid is high. With hN_rst_n held past the clearing of the function table, hN_treq_ready rose 140 cycles after hN_rst_n on every host in the bench's block_reset run (runs/credit_leak.rst).

Tags
----

Each host has 256 tags. A tag is the 10-bit PCIe tag 0x100 + index, with index 0 to 255. Tag[9:8] = 01, so hN_treq_tag[9] is always 0 and hN_treq_tag[8] always 1.

After a reset the tags are handed out in the order 0x100, 0x101, up to 0x1FF. A tag that retires goes to the back of that order, so a tag is reused only after every other free tag. A 2-bit generation per tag advances by one each time the tag is handed out (the first hand-out after reset has generation 1). The generation appears in contexts and events, so that software can tell two uses of one tag apart.

A tag is in one of four states:

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - leaves by
   * - free
     - in the free order
     - hand-out at a tag request
   * - pending
     - handed out, timeout lookup in flight
     - the lookup's answer, within 32 clk_root cycles when no AXI access to the function table is in progress
   * - outstanding
     - waiting for completions, timeout counting
     - its last completion (to free), an error completion (to free), or expiry (to quarantined)
   * - quarantined
     - expired, late completions still expected
     - the end of its quarantine (to free)

Each tag retires exactly once, either by its last completion or by its expiry. A quarantined tag returns to the free order when its quarantine ends, with no event.

Tag requests (south, clk_half)
------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - hN_treq_valid
     - in
     - 1
     - a read request needs a tag
   * - hN_treq_desc
     - in
     - 64
     - descriptor of the read
   * - hN_treq_ready
     - out
     - 1
     - a tag can be handed out now
   * - hN_treq_tag
     - out
     - 10
     - the tag handed out at this edge
   * - hN_treq_phase
     - out
     - 1
     - clk_half phase, see Clocks and phases

A tag is handed out at each clk_half edge where hN_treq_valid and hN_treq_ready are both high. The tag is the value of hN_treq_tag at that edge, and hN_treq_tag is valid whenever hN_treq_ready is high. At most one tag is handed out per clk_half cycle. hN_treq_ready is high only while the partition is out of reset, has a free tag, has its clocks running and has a lookup credit (see the function lookup in doc/plan.rst). A partition is idle once it has had no work for 8 clk_root cycles (no lookup in flight, no header, context, expiry check or event inside it, and hN_treq_valid low). Its clocks are then stopped, so hN_treq_ready is low and a raised hN_treq_valid first wakes it. The first tag after idle is handed out within 12 clk_root cycles after the clk_half edge at which hN_treq_valid is first sampled high. hN_treq_valid may rise or fall at any clk_half edge, and may fall without a hand-out.

.. list-table::
   :header-rows: 1

   * - descriptor bits
     - field
   * - [10:0]
     - requester function, 0 to 2047
   * - [19:11]
     - DMA queue
   * - [32:20]
     - read length in bytes, 1 to 4096
   * - [63:33]
     - not used by the tracker (the read's address)

The tag's timeout is looked up from the function's Completion Timeout Value code (see Registers). Its deadline is the tick count when the lookup's answer is written plus the timeout in ticks. A tag whose function has code 1111 never expires.

Completion headers (south, clk_core)
------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - hN_cpl_valid
     - in
     - 1
     - a completion header is on hN_cpl_hdr in this cycle
   * - hN_cpl_hdr
     - in
     - 128
     - the completion's TLP header, DW0 in bits [31:0]

There is no backpressure. Headers must be at least two clk_root cycles apart. A header sampled at the edge right after another header is dropped with an overrun event, even if that header was itself dropped, so a burst of n headers on consecutive edges gives one processed header and n - 1 overruns. The overrun event carries the dropped header's tag, Byte Count and status. The header is the PCIe completion header in its usual layout. Only these fields are used:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - [9:0]
     - Length, in DW (0 means 1024)
     - payload size
   * - [14]
     - EP, poisoned
     - copied to the context
   * - [19]
     - T8, tag bit 8
     - tag
   * - [23]
     - T9, tag bit 9
     - tag
   * - [43:32]
     - Byte Count (0 means 4096)
     - bytes still to come, this completion included
   * - [47:45]
     - Completion Status (000 successful)
     - error completions
   * - [63:48]
     - Completer ID
     - copied to the context
   * - [70:64]
     - Lower Address
     - payload size
   * - [79:72]
     - Tag[7:0]
     - tag

The other bits (the rest of DW0, BCM, the Requester ID and DW3) are not used.

The payload of a completion, in bytes, is the smaller of its Byte Count and Length x 4 - Lower Address[1:0]. A successful completion is the last one of its read when its payload equals its Byte Count.

Each header is handled by exactly one row of this table, read from the top. "Record" is what the tracker holds for the tag (see doc/plan.rst): its remaining bytes, request length, function and DMA queue.

.. list-table::
   :header-rows: 1

   * - case
     - context
     - event
     - tag afterwards
   * - header one cycle after another header
     - none
     - overrun
     - unchanged
   * - tag[9:8] is not 01
     - none
     - unexpected
     - unchanged
   * - tag free or pending
     - none
     - unexpected
     - unchanged
   * - tag quarantined
     - none
     - late
     - unchanged
   * - tag outstanding, status not 000
     - yes, last = 1, payload 0
     - error
     - free
   * - tag outstanding, Byte Count differs from remaining bytes
     - none
     - byte count
     - unchanged
   * - tag outstanding, last completion
     - yes, last = 1
     - none
     - free
   * - tag outstanding, not last
     - yes, last = 0
     - none
     - outstanding, remaining bytes = Byte Count - payload

Completion contexts (south, clk_core)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - hN_ctx_valid
     - out
     - 1
     - one context, for one clk_root cycle
   * - hN_ctx_data
     - out
     - 96
     - the context

The context of a header sampled at clk_root edge n is sampled at edge n + 6, always. hN_ctx_valid is high for exactly one cycle per delivered completion, and contexts leave in the order of their headers.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [9:0]
     - tag
   * - [20:10]
     - requester function, from the descriptor
   * - [29:21]
     - DMA queue, from the descriptor
   * - [42:30]
     - byte offset of this payload in the read: request length - Byte Count, modulo 2^13
   * - [55:43]
     - payload bytes (0 for an error completion)
   * - [56]
     - last
   * - [59:57]
     - Completion Status
   * - [60]
     - EP
   * - [62:61]
     - the tag's generation
   * - [78:63]
     - Completer ID
   * - [85:79]
     - Lower Address
   * - [95:86]
     - Length, as in the header

A completion and an expiry of the same tag resolve in the order in which they reach the tag's record. If the completion gets there first it is delivered (and, if last, the tag is free and the expiry does nothing). If the expiry gets there first, the tag is quarantined with an expiry event and the completion is late. Either outcome is correct at the ports. The tag retires once in both.

Expiry and quarantine
---------------------

Each partition counts ticks on clk_qtr. A tick is TICK_DIVIDER + 1 clk_qtr cycles. A new TICK_DIVIDER applies to the tick in progress, which ends when it has run TICK_DIVIDER + 1 clk_qtr cycles of the new value, or at the next clk_qtr edge if it has already run that long. The tick count is 21 bits wide and wraps. A host reset clears its partition's count, and the block reset clears every count.

An outstanding tag with deadline d expires during tick d: an expiry event is raised while the count reads d, unless the event path is held up, the record banks are busy with completions, more tags fall due in one tick than the scanner can check in it or the scan is still catching up, in which case it comes later and is never lost. The scanner checks every outstanding or quarantined tag of the slot whose function has a timeout, one tag at a time and at most one every four clk_core cycles. It reads a slot's four wheel rows one per clk_qtr cycle. A slot whose checks are held up delays the slots after it until the scan has caught up, which it does by TICK_DIVIDER - 3 rows a tick, so with TICK_DIVIDER below 4 an expiry can come late in any tick, but never early and never lost. A quarantined tag is checked again at each rotation and returns to the free order at the first check of its slot after its quarantine ends, so its return can be held up in the same ways as an expiry. The event path is held up when the partition's event queue has fewer than two free entries, which happens when the log is full or when the hosts together raise events faster than one per clk_half cycle, the rate at which the log drains. An expiry that is held up can come a wheel rotation or more after its tick. It never expires before tick d. A timeout of T ticks therefore ends between T - 1 and T ticks after the tag was handed out, plus the lookup time. Timeouts are 1 to 2^20 - 1 ticks. A timeout of 0 expires within 16 ticks.

An expired tag stays quarantined for QUARANTINE x 16 ticks (the value that stands when it expires), counted from the tick that its expiry event carries, and QUARANTINE = 0 acts as 1. It is back in the free order at least QUARANTINE x 16 and less than QUARANTINE x 16 + 16 ticks after that tick, however late the expiry came, unless the scan is held up. A completion for it in that time is late: it raises a late event and is never delivered. A completion that arrives after the tag has been handed out again can't be told from one for the new read, and is handled as one.

Events (north, clk_half)
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - evt_valid
     - out
     - 1
     - an event is on evt_data
   * - evt_ready
     - in
     - 1
     - the management complex takes it
   * - evt_data
     - out
     - 64
     - the event

An event is taken at each clk_half edge where evt_valid and evt_ready are both high. evt_valid, once high, stays high with evt_data unchanged until the event is taken. Events of one host leave in the order in which the partition raised them. The event of a header sampled at clk_root edge n is raised at edge n + 4, and an expiry event in the clk_core cycle after its check reaches the tag's record, so a host's header events, overruns included, keep header order, and a late event follows its tag's expiry event. Events of different hosts are merged round robin, and their order is free.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:62]
     - host
   * - [61:58]
     - code: 1 expiry, 2 late, 3 unexpected, 4 byte count, 5 error, 6 overrun
   * - [57:48]
     - tag
   * - [47:46]
     - generation (0 for unexpected and overrun)
   * - [45:35]
     - requester function (0 for unexpected and overrun)
   * - [34:26]
     - DMA queue (0 for unexpected and overrun)
   * - [25:13]
     - Byte Count of the header (4096 where its field is 0), or the remaining bytes for an expiry
   * - [12:10]
     - Completion Status of the header (0 for an expiry)
   * - [9:0]
     - the partition's tick count [9:0] in the clk_root cycle that ends with the event's raise

Events wait in the top's log of 256 entries. When the log is full, the partitions hold their events. Each partition holds 8 events. When a partition's queue is full, an expiry waits (the tag stays outstanding until its event can be queued), and an event from a completion is dropped and counted in LOST_COUNT_N. So with evt_ready held low, no expiry is lost, and for a host that is the only one raising events, completion events are lost only after 264 of its events are waiting. With several hosts busy, a partition's queue can fill while the log is far from full, because the log takes at most one event per clk_half cycle from all four.

AXI4-Lite registers (north, clk_half)
-------------------------------------

The slave has a 16-bit address and 32-bit data: s_axi_awvalid, s_axi_awready, s_axi_awaddr[15:0], s_axi_wvalid, s_axi_wready, s_axi_wdata[31:0], s_axi_wstrb[3:0], s_axi_bvalid, s_axi_bready, s_axi_bresp[1:0], s_axi_arvalid, s_axi_arready, s_axi_araddr[15:0], s_axi_rvalid, s_axi_rready, s_axi_rdata[31:0] and s_axi_rresp[1:0]. It follows the AXI4-Lite rules at clk_half edges. It takes one access at a time, so no read is taken while a write waits for its response. A write is offered when both s_axi_awvalid and s_axi_wvalid are high, and the slave raises s_axi_awready and s_axi_wready together, one clk_half cycle after it sees them, so address and data may arrive in either order. When a write and a read are offered in the same cycle, the write is taken first. A read with only the address of a write present goes first. A register read answers one clk_half cycle after its handshake, a function table read two. A write whose strobes are not all ones, or whose address is unaligned or not in the map, changes nothing and answers SLVERR (2'b10). A read of an unaligned or unmapped address answers SLVERR with data 0. A write with all strobes set to a read-only register is ignored and answers OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ID
     - RO
     - 0x43540100
     - block identifier
   * - 0x0004
     - STATUS
     - RO
     -
     - [3:0] host N has no pending, outstanding or quarantined tag, at most 8 clk_half cycles after the last change; [8] the function table is cleared and lookups run
   * - 0x0008
     - TICK_DIVIDER
     - RW
     - 5311
     - [15:0] clk_qtr cycles per tick, less one (below 4, expiries come late). 5311 gives 25 us.
   * - 0x000C
     - QUARANTINE
     - RW
     - 16
     - [7:0] quarantine in wheel rotations of 16 ticks
   * - 0x0010
     - LOG_COUNT
     - RO
     - 0
     - [8:0] events waiting in the log, including the one on evt_data, at most 256
   * - 0x0020 + 4N
     - EVENT_COUNT_N
     - RO
     - 0
     - [31:0] events of host N taken into the log, wrapping
   * - 0x0030 + 4N
     - LOST_COUNT_N
     - RO
     - 0
     - [15:0] completion events of host N dropped in its partition, saturating
   * - 0x0040 + 4C
     - TIMEOUT_C (C = 0 to 14)
     - RW
     - see below
     - [19:0] timeout in ticks for code C
   * - 0x0080 + 4N
     - EXPIRY_COUNT_N
     - RO
     - 0
     - [15:0] expiry events (code 1) of host N taken into the log, saturating at 0xFFFF
   * - 0x1000 + 4W
     - FUNCTION_W (W = 0 to 255)
     - RW
     - 0
     - [4K+3:4K] timeout code of function 8W + K, K = 0 to 7

Unused bits read 0. Address 0x007C (code 15) is not mapped, since code 1111 means that the function's timeouts are disabled. EXPIRY_COUNT_N counts in the same clk_half cycle as EVENT_COUNT_N, so after an expiry event of host N is taken into the log both registers read one more, or EXPIRY_COUNT_N stays at 0xFFFF. A host reset clears neither. TICK_DIVIDER and QUARANTINE reach the partitions within 4 clk_half cycles of the write's response, and apply from then on.

Timeout reset values, in ticks of 25 us, are chosen inside the PCIe Completion Timeout ranges:

.. list-table::
   :header-rows: 1

   * - code
     - PCIe range
     - reset value
   * - 0000
     - 50 us to 50 ms
     - 400 (10 ms)
   * - 0001
     - 50 us to 100 us
     - 3 (75 us)
   * - 0010
     - 1 ms to 10 ms
     - 200 (5 ms)
   * - 0101
     - 16 ms to 55 ms
     - 1200 (30 ms)
   * - 0110
     - 65 ms to 210 ms
     - 4000 (100 ms)
   * - 1001
     - 260 ms to 900 ms
     - 20000 (500 ms)
   * - 1010
     - 1 s to 3.5 s
     - 80000 (2 s)
   * - 1101
     - 4 s to 13 s
     - 320000 (8 s)
   * - 1110
     - 17 s to 64 s
     - 800000 (20 s)
   * - others but 1111
     - reserved
     - 400 (10 ms)

The function table is read and written through FUNCTION_W. A write reaches all four lookup replicas in the same clk_half cycle. A lookup taken before that cycle gets the old code, and one after gets the new code. Software can't see which cycle that is, so the order of a table write and a tag request for the same function is free: the tag gets the old or the new code. A tag requested after the write's response gets the new code. A TIMEOUT_C write likewise applies to every tag requested after its response, and one requested before gets the old or the new timeout. Software writes a function's code before it lets the function issue reads. A read of FUNCTION_W returns the last value written.

Shift mode
----------

With test_mode and scan_en high, every internal clock is clk_root and the ten scan chains run from scan_in[K] to scan_out[K], sampled at clk_root rising edges. Chains 0 and 1 are in the top, and chains 2N + 2 and 2N + 3 in partition N. A block reset must follow shift, since the phase counters hold scan data. In the functional mode test_mode and scan_en are low and scan_out is 0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
   * - clk_root
     - in
     - 1
     -
     - north, middle
   * - rst_n
     - in
     - 1
     - asynchronous
     - north, middle
   * - hN_cpl_valid, hN_cpl_hdr
     - in
     - 1, 128
     - clk_core
     - south, under partition N
   * - hN_ctx_valid, hN_ctx_data
     - out
     - 1, 96
     - clk_core
     - south
   * - hN_treq_valid, hN_treq_desc
     - in
     - 1, 64
     - clk_half
     - south
   * - hN_treq_ready, hN_treq_tag, hN_treq_phase
     - out
     - 1, 10, 1
     - clk_half (phase: clk_root)
     - south
   * - hN_rst_n
     - in
     - 1
     - asynchronous
     - south
   * - s_axi_*
     - in and out
     - see above
     - clk_half
     - north
   * - evt_valid, evt_data
     - out
     - 1, 64
     - clk_half
     - north
   * - evt_ready
     - in
     - 1
     - clk_half
     - north
   * - half_phase
     - out
     - 1
     - clk_root
     - north
   * - test_mode, scan_en, scan_in
     - in
     - 1, 1, 10
     - clk_root (shift)
     - north
   * - scan_out
     - out
     - 10
     - clk_root (shift)
     - north
