# ciampino-ctt

A PCIe completion timeout and tag tracker for a four-host SmartNIC endpoint, in ASAP7 at 850 MHz. Each of four host-channel partitions (ctt_chan) hands out 256 10-bit tags to its host's DMA read engine, keeps a record per tag in two SRAM banks, matches completions against the records, passes a context per completion to the DMA write path six cycles after its header, and retires every tag exactly once, by its last completion or by a timeout on a timing wheel. The top (ctt_top) holds the per-function timeout codes, the event log and the AXI4-Lite registers. All clocks come from the one pin clk_root (850 MHz): clk_core and its 2:1 and 4:1 divided copies clk_half and clk_qtr are made by clock gates.

![routed ctt_top with its four partitions](runs/ctt_top_final.png)

The specification is doc/plan.rst, the ports and registers doc/interface.rst, the review of the plan doc/design_review.rst, and the notes for chip integration doc/integration.rst.

## Status

**Release 1.0** is commit 04e5208. Both levels say SIGNOFF PASS in both modes: ctt_chan with 28 checks passed and ctt_top with 29, and `signoff run --release` passes at both levels (ctt_chan 29 checks, on the same partition layout from a checkout of c8cdda4; ctt_top 30 checks). Every own check passes on the same layouts: flat timing in both modes at SS and FF, insertion, skew and crossing-register arrivals, idle power, SLVT share, utilization and channels, scan shift and the four-state reset simulation. One hand-off check misses: the timing models against flat timing (`make view-check`, below and in signoff/pending), since the model writer leaves on-chip variation out and keeps only the latest clock-to-output path of each output. RTL freeze is declared; the one change since 429dede is the allocator's credit fix (fe19002, doc/plan.rst). The die outline is 497.45 x 198.99 um (2.50:1).

Figures come from one `make signoff SIGNOFF_RECORD=1` from a clean clone of 04e5208, then `make handoff`, `make view-check` and `signoff run --release` at each level (runs/release_1_0.rst). The build folder was the cache of the release run of 48efcc7 (runs/release.rst), so only stages whose inputs had changed ran: the top's ECO, fill and GDS (and the partition's GDS, written again from the same database). The top's ECO now balances the block's clock trunk across the hierarchy and takes its hold list from flat timing as well as from the partition's views (runs/ctt_top_eco_flat.rst). runs/signoff.csv holds the run's recorded figures.

| target | limit | measured | check |
|---|---|---|---|
| sustained completions, core cycles per header and host | at most 2.0 | 1.98 | signoff bench, test=workload |
| setup, ctt_chan alone, func | 0 ps | SS +1.0 ps (treq_phase output), TT +35.2, FF +54.4 | signoff ctt_chan slack |
| hold, ctt_chan alone, func and shift | 0 ps | FF +8.7 ps (cpl_hdr[8]), SS +33.6, TT +16.1 | signoff ctt_chan slack |
| setup and hold, ctt_top on the partition's views, both modes at SS, TT and FF | 0 ps | setup SS +39.1 ps (h1_treq_phase output), TT +75.3, FF +94.7; hold FF +8.1 ps, SS +36.4, TT +17.9; shift setup SS +1,062.9 ps | signoff ctt_top slack |
| flat timing, top and four partitions, both modes at SS and FF | 0 ps | setup +28.3 ps at worst (func SS, clk_root); hold +4.2 ps at worst (FF, h1_treq_desc[5] into u_chan1's allocator, func and shift), +36.4 ps at SS | make flat-timing |
| insertion delay from the block pin, SS | clk_core 595 ps, divided clocks 715 ps | clk_core 517.4 ps, clk_half 517.8, clk_qtr 511.9 (clk_root 467.8); from the partition's own clk_root pin 413.0, 412.2, 407.5 | make clock-report, make chan-clock-report |
| skew per domain in a partition, SS | 80 ps | clk_core 46.3, clk_half 42.3, clk_qtr 25.5, clk_root 30.0 ps | make chan-clock-report |
| clock arrival difference at crossing registers, and skew across the block | 100 ps | inside a partition 96.0 ps at worst (clk_root to clk_half); between the top and the partitions 80.9 ps at worst (top clk_half to partition clk_half, 136 pairs); skew across the block clk_core 81.0, clk_half 94.4, clk_qtr 68.0, clk_root 64.2 ps | make chan-clock-report, make clock-report |
| idle standard-cell power against full load | at most 15% | 4.25% at SS (0.69 mW against 16.16 mW) | make idle-power |
| SLVT share of cells | at most 25% | 0% (19,386 LVT of 209,747 cells, flat) | make cell-share |
| starting utilization of the partition | 52% | 52.1% (56.1% routed) | make floorplan-figures |
| channels between partitions | at most 12 um | 10.008 um, no rows | make floorplan-figures |
| static IR drop per rail | 0.5% partition, 2.5% top | 0.17% partition; 2.31% top (VDD; 2.20% VSS) | signoff ir |
| DRC, LVS | clean | ctt_chan clean; ctt_top clean (LVS by trace, since asap7 has no deck) | signoff drc, lvs |
| router markers | none | 0 in ctt_chan; 0 in ctt_top | signoff routing |
| die area | ctt_chan at most 15,560 um2, ctt_top at most 99,000 um2 | 15,555 um2 (116.86 x 133.11 um); 98,987 um2 (497.45 x 198.99 um) | signoff goals |
| coverage of lines and branches | 90% | 100% and 100% at both levels | signoff coverage |
| mutants caught, all and control | 85%, 70% | ctt_chan 26 of 30 (one more proved equivalent) and 19 of 20; ctt_top 28 of 30 and 20 of 20 | signoff mutants |
| scan shift through every chain | every chain | all twelve chains (two in ctt_chan alone, ten at the block pins) shift with the traced length and polarity | make scan-shift |
| four-state reset simulation | no unknown control output | pass | make reset-x |
| power on the workload, TT | (recorded) | ctt_chan 27.80 mW; ctt_top 126.2 mW | signoff power |
| timing models against flat timing at the ports | within 10 ps (own tolerance) | without derates: setup, hold and latest output within 0.4 ps, earliest output 31.3 ps late (miss); with derates: setup up to 68.7 ps and hold 40.1 ps early (miss) | make view-check |

Figures that rest on the memories' typical-only views are estimates.

## Open

The one miss stands in signoff/pending with its figure and cause; the weaknesses that pass and the surviving mutants follow it.

- The timing models carry no on-chip variation and no earliest clock-to-output arc, so against flat timing with derates they read setup up to 68.7 ps and hold up to 40.1 ps early at the top at SS, and the earliest output up to 31.3 ps late (33.1 ps at the partition). Without derates setup, hold and the latest output agree within 0.4 ps. doc/integration.rst gives the margins a chip team adds.
- Weaknesses that pass: the partition meets setup at SS by 1.0 ps (treq_phase output), since its second ECO's setup repair stopped on a net whose global route missed a pin (RSZ-0074, runs/ctt_chan_rebuild.rst); flat hold at FF keeps 4.2 ps, and the block's clk_half skew 5.6 ps, of margin.
- Surviving mutants (runs/mutants.rst): ctt_chan 12 (the wheel RAM's write enable, out of reach while the check starts the RAM at all ones), with 3, 13, 21 and 109 equivalent at the ports and 28 proved equivalent by the check itself; ctt_top 27 survives and 21 is equivalent.

## Tools

The installed `signoff` command is the project's sign-off and is required. So are OpenROAD-flow-scripts (in $FLOW_HOME), OpenROAD and its `sta`, Yosys, Verilator, Icarus Verilog and KLayout (with its Python module in $PYTHON_EXE). `make model` also needs rumur (Debian package rumur).

## Test

    bash .ci/run

runs `make ci` (scripts/ci_checks.sh): three groups side by side at pinned thread counts. The function group runs lock, design, bench, coverage and mutants of the top (6 threads). The partition group runs the partition's lock, design and bench, then the partition through global placement and scan stitch with its floorplan checks and their self-test, and the early constraint checks (4 threads). The third group runs the four-state reset simulation and its self-test, the top's synthesis and its early constraint checks (2 threads). In a clean clone of commit 04e5208 with an empty HOME and no flow variables set, it passed (10 of 10 steps) in 20.4 minutes on this 15-core machine while the top's `signoff run --release` ran its DRC beside it (18.5 minutes for 48efcc7 beside flat timing). Memory is its limit: the top's mutant runs take most of it, and with the partition's placement beside them (in an earlier dry run) 45 GB of the machine's 47 were in use.

## Build

| target | what it makes |
|---|---|
| make chan-synth, chan-floorplan, chan-gpl, chan-place | the partition, stage by stage, in build/ctt_chan |
| make chan-cts, chan-hold, chan-grt, chan-route | clock tree with its domains balanced, hold repair at the fast corner, global and detailed routing |
| make chan-eco, chan-final, chan-gds | two ECO rounds on the routed database (flow/ctt_chan/eco.tcl and eco_timing.tcl: slew, setup and hold on the flow's extraction, clock gate enables on their ports' first buffers, rerouting of the changed nets only), fill, and the partition's GDS |
| make chan-views | the partition's LEF and its Liberty at the slow, typical and fast corners in func and shift, each corner and mode in a session of its own |
| make top-synth, top-floorplan, top-gpl, top-place, top-cts, top-route | the top, stage by stage, in build/ctt_top, on the partition's views |
| make top-eco, top-final, top-gds | ECO on the routed top (flow/ctt_top/eco.tcl): the clock trunk balanced across the hierarchy at SS by threshold-voltage and size swaps, hold listed at FF on the partition's views and across the hierarchy in both modes, delay cells where setup allows, rerouting of the changed nets; then fill, and the block's GDS with the partition's layout in its four places |
| make signoff | both levels from the checkout to GDS, `signoff run` at each level, and the checks below (hours); SIGNOFF_RECORD=1 renews runs/signoff.csv |
| make flat-timing, clock-report, chan-clock-report | flat timing of the top with the four partitions, both modes at SS and FF; insertion, skew and crossing-register arrivals for the block and for the partition alone |
| make idle-power, scan-shift, cell-share, floorplan-figures, reset-x | idle power against the workload's, a shift through every chain, the SLVT share, utilization and channel widths, the four-state reset simulation |
| make handoff | after make signoff: the block's and the partition's GDS, LEF abstracts, timing models in both modes at SS, TT and FF, netlists, SPEF, DEF and constraints in build/handoff, with a manifest (doc/integration.rst) |
| make view-check | each level's timing models against flat timing at its ports, both modes at SS and FF |
| make own-checks-selftest, flat-timing-selftest, clock-report-selftest, reset-x-selftest, view-check-selftest, handoff-gds-selftest | each own check run once on a bad input, where it must fail |
| make bench, bench-chan, mutants | the sign-off function checks |
| make model | the Murphi models (outside CI) |

A stage is redone when the content of its inputs changes. build/ can be a link to a cache folder. doc/integration.rst describes the hand-off in build/handoff for the chip team.
