ctt_chan register names in synthesis
====================================

The sign-off ``rtl`` check compares the partition's netlist with its RTL register by register, and it pairs the registers of the two by name. On the last placed netlist 105 registers and 26 memory input pins had no partner, and the check failed. This run changes synthesis so that every register keeps the name that the RTL gives it, and measures what that costs in cells, area and placed timing.

Cause
-----

Two steps of the ORFS synthesis script gave registers names that the RTL does not have.

The memory passes join arrays that are read at fixed indices into wide words. ``u_allocator.entry_index`` (eight entries of 8 bits) became two 32-bit words, so the flops were named ``entry_index[0][0]`` to ``entry_index[1][31]``. The RTL's ``entry_index[1][0]`` to ``[1][7]`` are entry 1, while the netlist's flops of those names hold entry 4. ``u_record_pipe.queue_index`` and ``queue_record`` (four entries each) were joined into two words in the same way. The check reported::

   differs registers u_allocator.entry_index[1][0]
   only in the final netlist: u_allocator.entry_index[0][8]
   undecided registers u_record_pipe.queue_index[1][0]

``alloc_record`` holds the descriptor's length field twice, in bits 45:33 and in bits 32:20, and both are loaded from the same entry. opt_merge saw two flops with the same inputs and kept one of them, so the RTL's bits 32:20 had no flop::

   only in the RTL: alloc_record[32]
   unmatched macros u_record_pipe.u_bank_a.u_ram/wd_in[32]

Every register that these feed could not be proved either, which gave the rest of the 97 unpaired registers (``alloc_index``, ``alloc_slot``, ``entry_valid``, ``recent_record[32:20]``, ``forward_record[32:20]`` and others) and the 26 write-data pins of the two record banks.

Fix
---

ORFS runs flow/ctt_chan/synth_names.tcl (``SYNTH_CANONICALIZE_TCL``) right after it reads the RTL. The script maps the three joined arrays to flops one element at a time (``memory_collect`` and ``memory_map`` on those arrays alone), before the memory passes see them, and sets ``keep`` on the ``alloc_record`` register, so opt_merge leaves both copies of the length field. ``keep`` does not stop opt_dff, so the constant bit 63 is still removed. The synthesis signature now includes the script, so a change to it reruns synthesis.

Mapping every array of up to eight elements this early was tried first. It also fixed the names, but it gave 51,538 cells and 7,713.8 um2 (4,641 cells and 431.5 um2 more than before), and the whole difference from the fix lies in the allocator's other three descriptor arrays and the event queue, which keep their element names through the memory passes anyway. We did not look further into why their early mapping costs so much. Mapping all arrays, the 256-entry tag and free-list arrays too, took over 9 GB in synthesis and was stopped.

Results
-------

"Before" is the netlist of main at 6a11518, which our own build of it (build/ctt_chan_base) reproduces exactly, and the placed database /var/cache/ctt-build/ctt_chan/3_place.odb of the second placement pass (runs/ctt_chan_place.rst, commit 429dede, 6 and 8 threads). "After" is commit c8fa22b, built with ``make chan-synth`` and ``make chan-place`` at ``CORES=3`` in /var/cache/synth-build/ctt_chan. Cells and area are Yosys's ``stat`` (reports/synth_stat.txt) and the size check's count without buffers and ties. Placed figures were read from each 3_place database with the functional SDC, scan_en and test_mode at 0, placement parasitics and ideal clocks: setup WNS at SS per capture clock, hold WNS at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - synthesized cells
     - 46,897
     - 47,612 (+715, +1.5%)
   * - cells without buffers and ties (size check)
     - 41,831
     - 42,695 (+864, +2.1%)
   * - synthesized area (um2)
     - 7,282.3
     - 7,365.9 (+83.6, +1.1%)
   * - of which flops (um2)
     - 2,098.9
     - 2,102.7 (13 more flops, the second length field)
   * - cells after the scan swap (um2)
     - 5,783.6
     - 5,877.8 (+94.2, +1.6%)
   * - die at 52% utilization (um)
     - 116.86 x 133.11
     - 117.45 x 133.92
   * - placed instances, of which standard cells
     - 45,745, 43,989
     - 46,745, 44,895
   * - placed area and utilization
     - 7,785 um2, 53.7%
     - 7,888 um2, 53.8%
   * - setup WNS clk_root (ps)
     - +37.2
     - +37.1
   * - setup WNS clk_core (ps)
     - +54.1
     - +66.4
   * - setup WNS clk_half (ps)
     - +54.6
     - +98.3
   * - setup WNS clk_qtr (ps)
     - +99.5
     - +102.1
   * - hold WNS at FF, ideal clocks (ps)
     - +8.1 (clk_half)
     - +10.4 (clk_half)
   * - rtl check: registers without a partner or proof
     - 97 unmatched, 8 differ (3_place netlist)
     - 0 (synthesized netlist)
   * - rtl check: memory pins without a partner or proof
     - 26 unmatched
     - 0
   * - rtl check: points left to random cycles
     - 229 registers, 6 memory pins
     - 216 registers

The cost of each part of the fix was measured by synthesis alone (cells, area in um2): ``keep`` on alloc_record by itself gave 47,049 and 7,314.9, adding the early mapping of entry_index gave 47,160 and 7,324.5, and adding queue_index and queue_record gave the fix's 47,612 and 7,365.9.

The placed setup slack is 0.1 ps lower on clk_root and higher on the other clocks. We take the gains on clk_core and clk_half to come from a different global placement of a different netlist rather than from the fix itself. The placement was not repeated, so how much such figures move from run to run was not measured.

The rtl check on the synthesized netlist (``signoff run build/rtl_chan.toml --only rtl --out build/rtl_2 -j 3``, a copy of signoff/ctt_chan.toml whose files point at the netlist) passed in 2,342 s::

   PASS  rtl          7 of 7 items passed, 2342 s
           note: not a full proof: 216 of 22377 compare points rest on 20000 random cycles
           (u_record_pipe.queue_index[1][0], u_record_pipe.queue_index[1][1], u_record_pipe.queue_index[1][2] and 213 more)

   registers  7228 of 7444 registers' next states proved equal to the RTL
   macros     296 of 296 macro inputs proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles

The 216 points are entries 1 to 3 of the record pipe's queue (index and record), each of which loads either the update or the entry behind it. They now pair by name, but the proof's conflict limit leaves them undecided, and they rest on the random runs as the check allows. Before the fix the same entries were among the 229 undecided points.

The placed netlist passes equivalence with the synthesized one, the structure check and the size check (``--only equiv,structure,size --out build/logic_1``, odb set to 3_place.odb)::

   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  equiv        6 of 6 items passed, 48 s
   figures: synth_cells=47609

Die outline
-----------

The floorplan sizes the partition from its cells at 52% utilization, so the 94 um2 of extra cells after the scan swap make the partition 0.59 um wider and 0.81 um taller. With four partitions in a row, 10.008 um channels and the 59.94 um and 5.94 um strips, the top's die would grow from 497.45 x 198.99 um (98,987 um2) to about 499.82 x 199.80 um (99,865 um2), past the outline that the plan sets as the goal from RTL freeze on. The old outline is kept if the partition's utilization goes to about 52.6%, since the cells, taps and memories then take 7,614 um2 of the same 112.54 x 128.79 um core. Neither the top nor that utilization was run here.

Not checked
-----------

- The flow stopped at 3_place: no clock tree, routing, final netlist, GDS or timing sign-off was run on this netlist, and the top was not rebuilt with it.
- The rtl check passed on the synthesized netlist only. Its run on the 3_place netlist (build/rtl_3) was ended by the kernel's out-of-memory killer while the machine's memory was taken by other jobs, left no report, and was not repeated. The equivalence check ties the placed netlist to the synthesized one.
- The bench, gate simulation, crossings and the other sign-off checks were not run on the new netlist.
- Hold was read with ideal clocks, before the tree and the hold stage.
- The placement was run once, at 3 threads, while the reference ran at 6 and 8.
