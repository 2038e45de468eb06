ctt_top release 1.1: functional ECO on the routed top
=====================================================

Run: ``make top-1.1-function`` (flow/ctt_top/eco_function.tcl, eight threads) on release 1.0's build/ctt_top/5_eco.odb, with the partition's 1.0 views (build/chan_views), giving build/ctt_top_1_1/5_function.odb. The logic checks ran on a copy of that database with fill placed by flow/ctt_top/final.tcl.

Release 1.1 adds the four read-only registers EXPIRY_COUNT_N at 0x0080 + 4N in u_regs, 16-bit saturating counts of each host's expiry events taken into the event log. The new RTL was synthesized with the release 1.0 flow unchanged, and the ECO carries the difference into the routed top without moving a cell of release 1.0.

Changed registers
-----------------

flow/scripts/eco_cones.py cuts both synthesized netlists at every register, macro, clock gate and port and proves each next state in Yosys (equiv_make and equiv_simple, inputs two-valued). 8,933 points proved equal and 18 differ. The 12 auto-named registers of each netlist are the four function replicas' lookup state, three bits each. They are paired by their order in the netlists, and every pair is proved.

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - reason
   * - u_regs.expiry_count[63:0]
     - 64
     - new register
   * - u_regs.s_axi_rdata[15:0]
     - 16
     - read data of 0x0080 to 0x008C is now the counter, where release 1.0 read 0
   * - u_regs.s_axi_rresp[1], u_regs.s_axi_bresp[1]
     - 2
     - the four addresses are now mapped, so reads and full-strobe writes there answer OKAY in place of SLVERR

The counters' cones are copied from the new netlist (597 cells). A full copy of the 18 changed registers' cones would have taken the read multiplexer along: 1,722 cells in all, with 645 leaves on registers all over the top. That first attempt rerouted 2,428 nets, stopped once with DRT-1231 on the scan enable of u_log.u_buffer2.entries[179] after 33 minutes, and was still in its second detailed route after two more hours when it was stopped. The changed registers now take a patch on their present data inputs instead (eco/1.1/ctt_regs_patch.v, 141 cells once mapped): the release 1.0 next state is kept except on an access to 0x0080 to 0x008C. The cone script proves the patched release 1.0 netlist equal to the new netlist at all 18 next states before the stage edits anything. No gate of release 1.0 loses its load.

Cells added
-----------

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - SDFHx1 (the new registers, as the scan swap makes them)
     - 64
   * - inverters and buffers
     - 228
   * - NAND, NOR, AND and OR gates
     - 293
   * - AND-OR and OR-AND gates (AO, OA, AOI, OAI)
     - 194
   * - XOR, XNOR and majority gates
     - 23
   * - total
     - 802

Each new cell starts at the centroid of its connections and goes to the free span nearest that point, clear of every cell and of every M1 and M2 wire (flow/scripts/spares.tcl, as for the spare cells), with every cell of release 1.0 LOCKED through detailed placement (largest move from the first place 22.4 um, none of release 1.0). Each new register hangs on the clk_half leaf and scan enable net of the nearest u_regs register whose leaf has taken fewer than two new registers: 33 leaves take them, one or two each. Each new register is spliced into the link between two clk_half registers of chains 0 and 1 that adds the least wire, and every link chosen lay in chain 1. Chain 1 goes from 1,778 to 1,842 flops and chain 0 stays at 1,778, with no new lockup latch. 1,017 nets lost their wires and were routed again. The router ended with no marker.

The first complete run took each new register to the leaf of its nearest u_regs register alone. clknet_leaf_70_clk_half then took 29 of the 64 (11 sinks before, 40 after), its slew rose from 22.4 to 57.4 ps at SS, and its sinks arrived 20 to 29 ps later than in release 1.0, against 7 to 10 ps for the other leaves. Release 1.0 had left the block's clk_half skew at 94.4 ps against 100, so the stage now allows two new registers a leaf. The leaves that hold u_regs registers carry 11 to 13 sinks each, and 78 of them are near enough.

Timing
------

Setup is read at the slow corner with scan enable and test mode free, as the hold ECO reads it. Hold is read at the fast corner in a session of its own, both on this stage's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (5_eco)
     - release 1.1 (5_function)
   * - setup WNS, slow (ps)
     - 39.1
     - 38.8
   * - setup WNS clk_half, func (ps)
     - 175.7
     - 183.3
   * - setup, worst into a changed register (ps)
     - n/a
     - 1,184.3
   * - hold WNS, fast (ps)
     - 8.1
     - +5.2
   * - hold misses, fast
     - 0
     - 0
   * - router markers
     - 0
     - 0

The worst new setup path runs from u_regs.access_address[2] through the read decode and the patch into u_regs.s_axi_rdata[6]. No hold path misses at the fast corner. In the first complete run, with 29 new registers on one leaf, two had missed: u_regs.expiry_count[9]/SI by 6.0 ps (a new scan link in shift) and u_regs.access_address[1]/D by 1.5 ps. That run's line "hold misses fast, new cells" read 0 for them, since it compared the timer's names with the database's escaped ones; the stage now strips the escapes.

The hold ECO that follows (flow/ctt_top/eco.tcl, as in release 1.0) found the block's clk_half skew at 109.2 ps on this stage's output, balanced it to 97.6 ps by three swaps on the partitions' clock trunk and the top's clk_half delay chain, and mended four hold pins with four delay cells (runs/release_1_1.rst).

Checks
------

On the first complete run's database, with fill placed, ``signoff run --only frozen,equiv,structure`` with a configuration of the keys of signoff/ctt_top_1_1.toml, the 1.0 partition views, and [frozen] start = "build/ctt_top/6_final.odb" (fill did not trip the placement check):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 85 s
           note: compared only with scan_en = 0
   PASS  frozen       7 of 7 items passed, 94 s
           note: clock_tree: frozen.except allows 64 changes

frozen needs one entry under except, u_regs.expiry_count*, for the 64 new sinks on the clk_half leaves, and fails without it on clock_tree alone. Its figures are 802 cells added and none removed, resized or moved, with 993 nets rerouted. ``make scan-shift`` passes on the filled copy, with every chain of the top and the partitions.

The released database is judged as a whole by the sign-off run and the own checks of runs/release_1_1.rst, which also ran the rtl check against the new RTL, sign-off timing and timing across the hierarchy.
