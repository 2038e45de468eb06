Integration of ctt_top
======================

ctt_top is a hard block of 497.45 x 198.99 um with one clock pin. It holds four copies of the hardened host-channel partition ctt_chan in a row and the top logic in a strip along the north edge. Host ports leave on the south edge under their own partition, and the management, clock, reset and test ports on the north edge. The block routes on M1 to M7 and is fed from the chip's M8 through its M7 straps.

``make handoff`` writes everything the chip needs into build/handoff (the folder given by HANDOFF), after ``make signoff`` has built both levels and judged them. It runs in a make of its own and reads only the final files, so it never starts a layout stage. build/handoff/MANIFEST.txt lists every file with its size.

.. list-table::
   :header-rows: 1

   * - folder
     - contents
     - taken from
   * - gds
     - ctt_top.gds with the routed ctt_chan merged in its four places, ctt_chan.gds
     - the flow's final GDS of each level
   * - lef
     - abstracts of both levels
     - write_abstract_lef on the final databases
   * - lib
     - timing models of both levels in func and shift at SS, TT and FF, a max and a min library each, with the constraints' derates inside
     - write_timing_model, one session each, on the sign-off netlists and SPEF
   * - netlist
     - gate-level netlists with stitched scan chains, for timing (.v) and with supply connections (.pg.v)
     - the sign-off runs
   * - spef
     - parasitics of both levels for each corner
     - the sign-off runs
   * - def
     - routed DEF of both levels
     - the flow
   * - sdc
     - both levels' constraints for func and shift, and resolved copies
     - constraints/, read back on the netlist
   * - checks
     - the merged-GDS check (the block's GDS must hold the partition's own layout, shape for shape, in four places) and the constraint reads
     - the hand-off's own checks
   * - doc
     - this page and doc/interface.rst
     -

Release 1.2 (runs/release_1_2.rst) changes only the bench and its reference model (runs/regress.rst), so the layouts, the hand-off files and every figure on this page are those of release 1.1, built again by one ``make signoff`` from a clean clone. Nothing changes at the ports or in the registers: the RTL, the netlists, the GDS, the abstracts and the timing models are release 1.1's, and no spare cell was used. Two sentences of doc/interface.rst (Expiry and quarantine) now state what the design already did and what a driver must expect: the scanner checks one tag at most every four clk_core cycles and reads a slot's four wheel rows one per clk_qtr cycle, so an expiry comes later, never early and never lost, when more tags fall due in one tick or TICK_DIVIDER is below 4; and a quarantined tag returns to the free order at the scanner's first check after its quarantine ends, so a busy event path holds up its return as it holds up an expiry. The hand-off LEF and Liberty of both levels are also committed under views/ (views/ctt_chan, views/ctt_top), as generated files that name their generator, and the release's sign-off compares them with the files that ``make handoff`` writes (``rebuilt``).

Release 1.3 (runs/release_1_3.rst) changes the partition: an expired tag's quarantine counts from the tick that its expiry event carries (doc/interface.rst, Expiry and quarantine), made as a functional ECO on the routed partition of release 1.2 (227 cells added, none moved or removed). The partition's ports, pins, outline and port budgets are unchanged, and its abstract differs from release 1.2's only in its header line, while its timing models' table entries move by at most 5.5 ps (func SS, max) and 2.7 ps (func FF, min). The top's layout is release 1.1's, and the block's GDS holds the 1.3 partition in its four places. Flat timing now gives the paths between the partitions' clk_half registers and the top one clk_half period (+958.8 ps at SS at worst, h3_treq_tag[3]), and the block's idle standard-cell power is 9.08% of the workload's at SS, of which the top, whose clk_half runs in idle, keeps 79.5% of its own load power. Driver software sees the longer quarantine only where an expiry was held up.

Figures on this page come from release 1.1 (runs/release_1_1.rst) unless a line says otherwise: the routed databases of both levels, their sign-off outputs, the hand-off built from them and the project's own checks on them. Release 1.1 keeps release 1.0's outline, pins, port budgets and constraints. It adds the EXPIRY_COUNT_N registers (doc/interface.rst), spare cells in both levels for later fixes in metal alone (doc/plan.rst, Spare cells), and timing models that carry the on-chip variation.

Outline and pins
----------------

The outline is a rectangle with its origin at the south-west corner. The partitions sit 5.94 um above the south edge with 10.008 um channels between them.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - origin (um)
   * - ctt_top
     - 497.448 x 198.990
     - 0, 0
   * - u_chan0 to u_chan3 (ctt_chan, R0)
     - 116.856 x 133.110
     - x = 0, 126.864, 253.728, 380.592; y = 5.94

Every signal pin is an M5 rectangle of 0.024 x 0.48 um at the die edge, at a 0.192 um pitch within a group. The table gives each group's span along its edge, read off the hand-off abstract. The south groups repeat for every host N under partition N, 126.864 um apart, and the spans are those of host 0.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - x from (um)
     - x to (um)
   * - north
     - scan_out[9:0], scan_in[9:0], scan_en, test_mode
     - 222.6
     - 226.7
   * - north
     - s_axi_* (wvalid, wstrb, wready, wdata, rvalid, rresp, rready, rdata, bvalid, bresp, bready, awvalid, awready, awaddr, arvalid, arready, araddr)
     - 226.9
     - 248.6
   * - north
     - clk_root, rst_n, half_phase
     - 248.7
     - 249.1
   * - north
     - evt_ready, evt_valid, evt_data[63:0]
     - 249.3
     - 261.8
   * - south
     - h0_cpl_valid, h0_cpl_hdr[127:0], h0_rst_n
     - 29.4
     - 54.2
   * - south
     - h0_treq_valid, h0_treq_desc[63:0], h0_treq_ready, h0_treq_tag[7:0]
     - 54.4
     - 68.4
   * - south
     - h0_treq_phase, h0_ctx_valid, h0_ctx_data[95:0]
     - 68.6
     - 87.2
   * - south
     - h0_treq_tag[9:8], fixed at 01
     - 87.4
     - 87.6

No pin is on the east or west edge. The abstract blocks M1 to M7 over the whole outline, so the chip routes over the block only on M8 and above.

Clocks
------

clk_root is the block's one clock pin: 850 MHz (1176.5 ps) in func and 200 MHz in shift. Every other clock is made inside from clk_root by a clock gate, so each of its rising edges is a clk_root rising edge (see Clocks and phases in doc/interface.rst). The chip only has to deliver clk_root with its own skew and jitter budget to the one pin at the middle of the north edge. The block's H-tree and the trees below the gates balance every leaf to one latency.

The insertion delay below is counted from the clk_root pin to the register clock pins, with the 5% derate applied early (first figure) and late (second). It comes from ``make clock-report`` on the sign-off outputs of release 1.1, in func, at SS (the run's own step) and at FF (``make clock-report CLOCK_CORNERS=FF TIMING_MODES=func`` on the same outputs). In shift every clock is clk_root, and the SS figures of shift equal those of func.

.. list-table::
   :header-rows: 1

   * - clock
     - made by
     - registers
     - SS (ps)
     - FF (ps)
   * - clk_root
     - block pin
     - phase counters, gate enables, reset pipeline, phase outputs
     - 394.9 to 474.0
     - 230.1 to 290.8
   * - clk_core
     - a gate in each partition
     - matcher, record banks, free list, tag state
     - 433.8 to 523.6
     - 270.5 to 329.6
   * - clk_half
     - a gate in each partition and one in the top
     - tag requests, lookups, wheel writes, event queue; AXI, function table, event log
     - 420.7 to 528.1
     - 238.9 to 325.1
   * - clk_qtr
     - a gate in each partition
     - tick counter, wheel scan
     - 441.2 to 518.0
     - 269.6 to 320.7

The limits are 595 ps for clk_core and 715 ps for the divided clocks at SS. The top's ECO balances the partitions' trunk and the top's clk_half against each other at SS (runs/ctt_top_eco_flat.rst), where the block's skew limit is judged, and not at FF. In shift every gate is held open by test_mode, and all four clocks are clk_root.

Phase outputs
~~~~~~~~~~~~~

The ports on clk_half change and are sampled only at every second clk_root edge. The block tells the chip which edges these are. half_phase (north) and hN_treq_phase (south, one per host) come from clk_root registers and are high during exactly the clk_root cycle that ends on a clk_half edge. The host's DMA read engine and the management complex must:

- sample the block's clk_half outputs (hN_treq_ready, hN_treq_tag, s_axi_*ready, s_axi_b*, s_axi_r*, evt_valid, evt_data) at a clk_root rising edge only when the phase output was high just before that edge,
- change the block's clk_half inputs (hN_treq_valid, hN_treq_desc, the s_axi valids with their address, data and strobes, s_axi_bready, s_axi_rready, evt_ready) only right after such an edge, so that each value stands for two clk_root cycles.

The five phase outputs are equal in every cycle. They start toggling one clk_root cycle after the block reset ends and never stop while rst_n is high, and a host reset does not disturb them. Logic that runs on a divided clock of its own must align it to half_phase after every block reset. For example, a host whose engine samples hN_treq_ready at an edge where hN_treq_phase was low would count a tag that the block hands out one edge later, and pair the next descriptor with the wrong tag.

The completion ports (hN_cpl_*, hN_ctx_*) run at every clk_root edge and need no phase.

Resets
------

Both resets are active low and asynchronous at the pin. Each is synchronized on clk_root by two flip-flops inside, held for at least 8 clk_root cycles and released on a clk_qtr edge. While a reset is active no port accepts a transfer, so the chip needs no sequencing of its own beyond the rules below (Resets in doc/interface.rst gives them in full).

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - first access after it ends
   * - rst_n
     - the whole block: phase counters, registers, function table (cleared to code 0000 in 256 clk_half cycles), event log, every partition
     - AXI and hN_treq_ready stay low until the function table is clear; hN_treq_ready rises within 600 clk_root cycles after rst_n rises. The phase outputs start one clk_root cycle after the reset ends.
   * - hN_rst_n
     - host N's partition: its tags (dropped without events or contexts), records, wheel, tick counter and event queue. Registers, the function table, the log and the other hosts keep running.
     - hN_treq_ready rises within 24 clk_root cycles after hN_rst_n rises if hN_treq_valid is high. A header sampled in that cycle or later is processed, and one sampled earlier may be ignored or processed.

rst_n must be asserted after every scan shift, since the phase counters hold scan data. The constraints bound each reset input to one clk_root period (set_max_delay -ignore_clock_latency 1176 ps) so that its wire stays short, and check no hold against it.

Port budgets
------------

The budgets are the external delays that the chip may spend outside the block, from constraints/ctt_top.func.sdc and ctt_top.shift.sdc. Each counts from the mean arrival of its clock at the block's own registers of that clock, not from the clk_root pin, and the minimum (hold) delay is 0 ps on every port. The resolved constraints in sdc/resolved name the register that stands for that mean.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - func (ps)
     - shift (ps)
   * - completion headers
     - hN_cpl_valid, hN_cpl_hdr in
     - clk_root (clk_core's waveform)
     - 530
     - 2,000
   * - completion contexts
     - hN_ctx_valid, hN_ctx_data out
     - clk_root
     - 470
     - 2,000
   * - tag requests
     - hN_treq_valid, hN_treq_desc in; hN_treq_ready, hN_treq_tag out
     - clk_half
     - 940 each way
     - 2,000
   * - host phase
     - hN_treq_phase out
     - clk_root
     - 940
     - 2,000
   * - AXI4-Lite
     - s_axi_* in and out
     - clk_half
     - 825 each way
     - 2,000
   * - event stream
     - evt_ready in; evt_valid, evt_data out
     - clk_half
     - 1,175 each way
     - 2,000
   * - management phase
     - half_phase out
     - clk_root
     - 825
     - 2,000
   * - test
     - scan_in in
     - clk_root
     - 600
     - 2,000
   * - test
     - test_mode, scan_en in; scan_out out
     - clk_root
     - constant (case analysis)
     - 2,000
   * - resets
     - rst_n, hN_rst_n in
     - asynchronous
     - at most 1,176 from the pin
     - at most 1,176

Every port is driven in the constraints by BUFx2_ASAP7_75t_R and loaded with 4 fF, so the chip's own driver and wire at a port must not be slower than these.

sdc/ holds the constraints of both levels as they were built and signed off, with the reason for every exception. Their port budgets call at_mean_arrival from the sign-off tool's /opt/signoff/sdc.tcl, which picks the register nearest the mean clock arrival once the tree is built. sdc/resolved holds the same constraints read on the sign-off netlist and SPEF and written back by write_sdc, with that register named, so they need no script of ours. The hand-off reads each level's constraints in a fresh session on its netlist (checks/sdc_LEVEL.MODE.txt). They read without a warning of their own. At the top, the multicycles on the partitions' clk_half pins also name the 31 treq_desc bits per partition that the partition never reads, so the timer warns 248 times that they are no endpoints. check_setup then reports, in both modes, the five reset inputs without an input delay and their five first endpoints as unconstrained (they have their maximum delay instead).

Timing views
------------

The block's timing model comes as a pair of Liberty libraries for each mode (func, shift) and corner (SS at 0.63 V and 100 C, TT, FF), and the partition's likewise:

.. list-table::
   :header-rows: 1

   * - file
     - library
     - read with
     - clock-to-output arc
   * - lib/ctt_top_MODE_CORNER_max.lib
     - ctt_top_MODE_CORNER_max
     - read_liberty -max
     - latest path, late derate
   * - lib/ctt_top_MODE_CORNER_min.lib
     - ctt_top_MODE_CORNER_min
     - read_liberty -min
     - earliest path, early derate
   * - lib/ctt_chan_MODE_CORNER_max.lib, _min.lib
     - ctt_chan_MODE_CORNER_max, _min
     - as for ctt_top
     - as for ctt_top

Both libraries of a pair hold the same cell (ctt_top or ctt_chan) with the same pins and the same setup, hold and clock tree arcs, and they differ only in the clock-to-output arcs. The timer takes setup checks and the latest output edge from the max library, and hold checks and the earliest output edge from the min library. In OpenSTA, for example::

   read_liberty -max lib/ctt_top_func_SS_max.lib
   read_liberty -min lib/ctt_top_func_SS_min.lib

Each pair holds:

- a setup and a hold arc from clk_root at every input that reaches a register, and a clock-to-output arc at every output driven from one, each with the clock's insertion delay inside,
- the clock tree's earliest and latest latency at clk_root (min_clock_tree_path, max_clock_tree_path),
- the pin capacitance of every input, and VDD and VSS as supply pins.

The constraints' on-chip variation is inside every arc: 5% on cells and nets, and 10% on the memories that each level's constraints name. The derates are applied the way a flat analysis applies them:

.. list-table::
   :header-rows: 1

   * - arc
     - data path
     - clock path inside the block
   * - setup
     - late (1.05)
     - early (0.95)
   * - hold
     - early (0.95)
     - late (1.05)
   * - clock-to-output, max library
     - late (1.05)
     - late (1.05)
   * - clock-to-output, min library
     - early (0.95)
     - early (0.95)
   * - min_clock_tree_path, max_clock_tree_path
     -
     - early (0.95), late (1.05)

The clock-to-output tables carry the derate of the output driver's delay into the chip's load as well, taken at the block's own net load and at 46 fF on every output, and interpolated between them (extrapolated above 46 fF).

A chip team using the models must do two things of its own:

- Put no derate on the block's instance, for example ``set_timing_derate -early 1.0 -cell_delay`` and ``set_timing_derate -late 1.0 -cell_delay`` on it after its own derates. Its derates on the nets to and from the block stay. A derate on the instance would count the block's variation twice, 5% of every clock-to-output delay (up to 40 ps at SS).
- Allow two clk_root cycles, with the hold check on the launch edge, on every path to or from a clk_half port (tag requests, AXI, event stream), as ctt_top.func.sdc does for the partitions' clk_half pins. The models know only clk_root, and these ports change and are sampled at every second edge (see Phase outputs).

The setup and hold uncertainty that the models of release 1.0 asked for (75 and 45 ps at SS, 45 and 25 ps at FF) and the hold margin at the block's outputs (35 ps at SS, 20 ps at FF) are no longer needed.

flow/handoff/timing_model.tcl writes a pair in one session on the sign-off netlists and the SPEF of its corner, from the level's constraints without port delays, drivers and loads. A model relates every arc to its clock pin, so the generated clocks are dropped before it is written and clk_root reaches their registers through the gates with its full latency. OpenSTA's write_timing_model writes the nominal tables. It sets the constraints' derates aside while it writes and keeps only the latest path of each output. The same session then times every port with 0 ps port delays, with the constraints' derates and without, and moves each table of the written model by the difference at its port and edge. The earliest output arc is the latest one moved to the earliest edge, since both leave through the same output driver.

The models carry no power, leakage or design rule limits (maximum transition and capacitance at the pins). The power figures are under Power, and the constraints' 4 fF load and BUFx2 driver stand for the limits the block was closed with.

Arcs whose paths start or end at an SRAM macro rest on the kit's typical-only memory views and are estimates, with the constraints' 10% memory derate inside. The comment line of every model says which derates it holds and how it is read.

In func, scan_out has no arc, and test_mode and scan_en are constants. The shift models time the chains from scan_in to scan_out at 200 MHz.

Agreement with flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make view-check`` times every port of a level flat on the routed netlists with SPEF and the level's generated clocks (scripts/view_check.tcl, SIDE=flat), with the constraints' derates and without. It then times the models alone under a wrapper (SIDE=view), with the same clock pin, port delays of 0 ps, 4 fF loads and no drivers. The hand-off pair is read as the max and the min library and timed with the derates on the design around it and 1.0 on its own instance, as a chip team loads it. A nominal pair, written by the same session without derates, is timed without derates, to show how far the models follow the netlist. It is kept with the hand-off's work files and is not handed off. From each port's worst slack the check derives the arc of the model's own kind and compares them per class. A class fails where any port differs by more than 10 ps, or is timed on one side only. ``make view-check-selftest`` gives the check two wrong pairs for the partition in func at SS, and it must fail both: the FF pair as the nominal pair fails the nominal setup class (by 261.0 ps), and the nominal pair as the hand-off pair, which is what the models of release 1.0 were, fails the derated setup class (by 58.5 ps).

The table gives the worst difference (model minus flat, ps) of each class over all ports, from ``make view-check`` on the routed databases and sign-off outputs of release 1.0 with the models described here (run record Timing models with on-chip variation inside). func and shift give the same figures to within 0.1 ps. On release 1.1's final hand-off every class passes again in both modes at SS and FF, the worst within 0.5 ps (runs/release_1_1.rst).

.. list-table::
   :header-rows: 1

   * - level, corner
     - setup, nominal
     - hold, nominal
     - latest output, nominal
     - earliest output, nominal
     - setup, derated
     - hold, derated
     - latest output, derated
     - earliest output, derated
   * - ctt_top, SS
     - 0.0
     - 0.0
     - -0.3
     - -0.2
     - 0.0
     - 0.0
     - -0.4
     - -0.2
   * - ctt_top, FF
     - 0.0
     - 0.0
     - -0.3
     - -0.2
     - 0.0
     - 0.0
     - -0.3
     - -0.2
   * - ctt_chan, SS
     - 0.0
     - 0.0
     - -0.4
     - -0.4
     - 0.0
     - 0.0
     - -0.4
     - -0.4
   * - ctt_chan, FF
     - 0.0
     - 0.0
     - -0.4
     - -0.4
     - 0.0
     - 0.0
     - -0.4
     - -0.3

Every class passes in both modes at SS and FF. The TT models are written the same way but not checked. The check loads every output with 4 fF only. At 23 fF, in one run of the check on the partition in func at SS outside ``make view-check``, the outputs agreed to within 2.0 ps with derates and 1.9 ps without.

Power
-----

VDD and VSS are the block's M7 straps, 46 of each, 0.544 um wide and running the full height from y = 1.071 to 197.919 um. VDD straps start at x = 5.768 um and repeat every 10.8 um, and each VSS strap lies 0.64 um west of its VDD strap. The chip grid's M8 straps, at a 40 um pitch, join them where they cross, so every M8 strap of the chip meets about four straps of each net. The block's own grid takes the supply down through M6 to the partitions' M5 straps and the rails.

The requirements allow 3% static IR drop per rail. Since the drops of the levels add, 2.5% is given to the top and 0.5% to each partition, measured from the chip's M8 straps and from the partition's M5 pins.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static IR drop, top
     - 2.31% (16.1 mV) on VDD, 2.20% (15.4 mV) on VSS, against 2.5%
     - signoff ir of ctt_top, release 1.1
   * - static IR drop, each partition
     - 0.17% (1.17 mV) on VSS, 0.16% on VDD, against 0.5%
     - signoff ir of ctt_chan, release 1.1
   * - power of one partition, func, full load, TT
     - 27.7 mW, of which 10.5 mW in its memories (estimate)
     - signoff power of ctt_chan, release 1.1, activity of the sustained workload
   * - power of the block, func, full load, TT
     - 126.0 mW, with the partitions and the top's memories (estimate)
     - signoff power of ctt_top, release 1.1
   * - idle standard-cell power of a partition against full load, SS
     - 4.46% (0.72 mW against 16.20 mW)
     - make idle-power, release 1.1
   * - power in shift
     - not measured
     -

The memory figures use the requirements' power per macro and the kit's typical-only views, so they are estimates. Idle means link up, no tags outstanding and the wheel running: only clk_root to the gates, the clk_qtr logic and the top's clk_half tree toggle.

Scan
----

The block has ten scan chains at its pins, from scan_in[K] to scan_out[K]. Chains 0 and 1 are in the top, and chains 2N + 2 and 2N + 3 in partition N. To shift, the chip holds test_mode and scan_en at 1 and runs clk_root at up to 200 MHz. test_mode opens every clock gate, so all internal clocks are clk_root. Each scan flop passes its data through its QN output, so a chain inverts when it holds an odd number of them. The lengths and polarities come from the routed databases of release 1.1, and ``make scan-shift`` shifts a pattern through every chain in simulation. Release 1.1 put the 64 EXPIRY_COUNT_N registers into chain 1, which held 1,778 flops in release 1.0. The spare flops are in no chain.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - length (flops)
     - polarity scan_in to scan_out
     - lockup latches
   * - 0
     - top
     - 1,778
     - true
     - 1
   * - 1
     - top
     - 1,842
     - true
     - none
   * - 2, 4, 6, 8
     - partitions 0 to 3, first chain
     - 3,605 each
     - inverted
     - 1
   * - 3, 5, 7, 9
     - partitions 0 to 3, second chain
     - 3,606 each
     - true
     - 2

A block reset must follow every shift, since the phase counters hold scan data. In func, test_mode and scan_en must be 0, and every scan_out is held at 0 by test_mode.

Open items
----------

Release 1.1 (runs/release_1_1.rst) says SIGNOFF PASS at both levels, and every own check passes on its layouts; release 1.2 (runs/release_1_2.rst) signs off the same layouts again with ``signoff run --release`` at both levels, with the same figures. signoff/pending holds no item. These margins bear on integration:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - effect at the chip
   * - clk_half skew across the block
     - 99.0 ps at SS against 100 ps
     - none at the ports
   * - hold at FF in flat timing, func and shift
     - met by 6.3 ps (into u_chan1's clk_half registers); sign-off on the partition's views reads the top's hold at +8.1 ps
     - the minimum input budget of 0 ps at the ports stands with that margin inside the block
   * - setup margin inside the partition
     - +1.0 ps at SS on treq_phase (clk_root)
     - the output budget of hN_treq_phase is met with 1.0 ps inside the partition; at the block's pin the top reads +33.2 ps on h3_treq_phase
