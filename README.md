# ciampino-ctt

A PCIe completion timeout and tag tracker for a four-host SmartNIC endpoint, in ASAP7 at 850 MHz. Each of four host-channel partitions (ctt_chan) hands out 256 10-bit tags to its host's DMA read engine, keeps a record per tag in two SRAM banks, matches completions against the records, passes a context per completion to the DMA write path six cycles after its header, and retires every tag exactly once, by its last completion or by a timeout on a timing wheel. The top (ctt_top) holds the per-function timeout codes, the event log and the AXI4-Lite registers. All clocks come from the one pin clk_root (850 MHz): clk_core and its 2:1 and 4:1 divided copies clk_half and clk_qtr are made by clock gates.

Release 1.1 adds the EXPIRY_COUNT_N registers (expiry events per host, doc/interface.rst) and spare cells at both levels, as ECO stages on the routed databases that release 1.0's flow builds, and hands off timing models with the on-chip variation inside.

![routed ctt_top of release 1.1, its spare clusters (purple) and the functional ECO's cells (green) marked](runs/ctt_top_spares.png)

The specification is doc/plan.rst, the ports and registers doc/interface.rst, the review of the plan doc/design_review.rst, and the notes for chip integration doc/integration.rst.

## Releases

| release | commit | signed off by | change |
|---|---|---|---|
| 1.0 | 04e5208 | one `make signoff SIGNOFF_RECORD=1` from a clean clone, then `make handoff`, `make view-check` and `signoff run --release` at each level (runs/release_1_0.rst) | the design as frozen |
| 1.1 | bf5a843 | `signoff run --record` of ctt_chan_1_1 and ctt_top_1_1 and every own check on the ECO stages' layouts (runs/release_1_1.rst) | EXPIRY_COUNT_N as a functional ECO on the routed top, spare cells in both levels, timing models with the derates inside |

A release's change never runs the flow again from synthesis. rtl/, tb/, the constraints and release 1.0's stage scripts keep their content, so make finds release 1.0's databases up to date or builds them again as they were, and release 1.1's RTL and bench changes are patches in eco/1.1 that make applies to a copy in build/1.1. doc/plan.rst (Releases) describes the stages.

## Status

**Release 1.1** is an ECO release on release 1.0's routed databases. Both levels say SIGNOFF PASS in both modes with their 1.1 configurations: ctt_chan_1_1 with 29 checks passed and ctt_top_1_1 with 30, frozen, equiv and rtl among them, each against its 1.0 database or the new RTL. Every own check passes on the same layouts: flat timing in both modes at SS and FF, insertion, skew and crossing-register arrivals, idle power, SLVT share, utilization and channels, scan shift, the four-state reset simulation and the saturation test of EXPIRY_COUNT_N. The timing models now carry the constraints' derates and an earliest clock-to-output arc, and `make view-check` passes every class. signoff/pending holds no item.

Figures come from the sign-off runs with --record of build/signoff/ctt_chan_1_1 (commit a5893f7) and build/signoff/ctt_top_1_1 (commit bf5a843), and the own checks on the same layouts (runs/release_1_1.rst). runs/signoff.csv holds the runs' recorded figures.

| target | limit | measured (release 1.1) | check |
|---|---|---|---|
| sustained completions, core cycles per header and host | at most 2.0 | 1.98 | signoff bench, test=workload |
| setup, ctt_chan alone, func | 0 ps | SS +1.0 ps (treq_phase output), TT +35.2, FF +54.4 | signoff ctt_chan_1_1 slack |
| hold, ctt_chan alone, func and shift | 0 ps | FF +8.6 ps (cpl_hdr[8]), SS +33.6, TT +16.0 | signoff ctt_chan_1_1 slack |
| setup and hold, ctt_top on the partition's views, both modes at SS, TT and FF | 0 ps | setup SS +33.2 ps (h3_treq_phase output), TT +72.0, FF +94.4; hold FF +8.1 ps, SS +36.6, TT +18.1; shift setup SS +1,059.1 ps | signoff ctt_top_1_1 slack |
| flat timing, top and four partitions, both modes at SS and FF | 0 ps | setup +28.4 ps at worst (func SS, clk_root); hold +6.3 ps at worst (FF, into u_chan1's clk_half, func and shift), +36.6 ps at SS | make flat-timing |
| insertion delay from the block pin, SS | clk_core 595 ps, divided clocks 715 ps | clk_core 523.6 ps, clk_half 528.1, clk_qtr 518.0 (clk_root 474.0); from the partition's own clk_root pin 413.0, 412.2, 407.5 | make clock-report, make chan-clock-report |
| skew per domain in a partition, SS | 80 ps | clk_core 46.3, clk_half 42.4, clk_qtr 25.5, clk_root 30.0 ps | make chan-clock-report |
| clock arrival difference at crossing registers, and skew across the block | 100 ps | inside a partition 96.0 ps at worst (clk_root to clk_half); between the top and the partitions 83.5 ps at worst (top clk_half to partition clk_half, 136 pairs); top clk_root to top clk_half 90.4 ps; skew across the block clk_core 81.4, clk_half 99.0, clk_qtr 68.4, clk_root 70.7 ps | make chan-clock-report, make clock-report |
| idle standard-cell power against full load | at most 15% | 4.46% at SS (0.72 mW against 16.20 mW) | make idle-power |
| SLVT share of cells | at most 25% | 0% (19,863 LVT of 213,284 cells, flat) | make cell-share |
| starting utilization of the partition | 52% | 52.1% (56.5% routed) | make floorplan-figures |
| channels between partitions | at most 12 um | 10.008 um, no rows | make floorplan-figures |
| static IR drop per rail | 0.5% partition, 2.5% top | 0.17% partition; 2.31% top (VDD; 2.20% VSS) | signoff ir |
| DRC, LVS | clean | ctt_chan clean; ctt_top clean (LVS by trace, since asap7 has no deck) | signoff drc, lvs |
| router markers | none | 0 in ctt_chan; 0 in ctt_top | signoff routing |
| die area | ctt_chan at most 15,560 um2, ctt_top at most 99,000 um2 | 15,555 um2 (116.86 x 133.11 um); 98,987 um2 (497.45 x 198.99 um) | signoff goals |
| ECO against release 1.0 | no start cell moved or removed; ports, pins, pin order and outline kept | ctt_chan 520 cells added, 60 nets rerouted; ctt_top 1,326 cells added, 3 clock cells swapped in size or threshold voltage, 1,145 nets rerouted; none moved or removed | signoff frozen |
| coverage of lines and branches | 90% | 100% and 100% at both levels | signoff coverage |
| mutants caught, all and control | 85%, 70% | ctt_chan 26 of 30 (one more proved equivalent) and 19 of 20; ctt_top 28 of 30 and 20 of 20 | signoff mutants |
| scan shift through every chain | every chain | all twelve chains (two in ctt_chan alone, ten at the block pins) shift with the traced length and polarity; top chain 1 holds 1,842 flops | make scan-shift |
| four-state reset simulation | no unknown control output | pass | make reset-x |
| EXPIRY_COUNT_N saturation | stops at 0xFFFF | pass, and fails against a limit of 0xFFFE | make expiry-saturation |
| power on the workload, TT | (recorded) | ctt_chan 27.75 mW; ctt_top 126.0 mW | signoff power |
| timing models against flat timing at the ports | within 10 ps (own tolerance) | every class within 0.5 ps, with the derates and without, both modes at SS and FF, on the final hand-off | make view-check |

Figures that rest on the memories' typical-only views are estimates.

## Open

Nothing stands in signoff/pending. These weaknesses pass and are listed so that they are not lost:

- The block's clk_half skew is 99.0 ps against 100: the new registers' loads on the top's clk_half leaves took it to 109.2 ps before the clock balance (runs/ctt_top_eco_function.rst), and the last slew repair moved it from 97.6 to 99.0 ps. The partition meets setup at SS by 1.0 ps (treq_phase output, as in release 1.0), and flat hold at FF keeps 6.3 ps.
- The view check's derated setup and hold agree partly by construction: the model session takes them from the same port slacks as the check's flat side (runs/timing_models.rst).
- The saturation of EXPIRY_COUNT_N is tested on ctt_regs alone with a forced start value, outside the sign-off bench, so a mutant on its compare would survive the sign-off's mutant check. ``test=expiry +seed=5`` fails in an older part of the expiry test with release 1.0's and 1.1's bench alike; the sign-off does not use that seed.
- Surviving mutants (runs/mutants.rst): ctt_chan 12 (the wheel RAM's write enable), with 3, 13, 21 and 109 equivalent at the ports; ctt_top 27 survives and 21 is equivalent. In the top's check Yosys was stopped for memory before it could try its survivors for equivalence.
- Not run for release 1.1: ``signoff run --release``, power in shift mode, and a metal-only fix that uses the spares.

## Tools

The installed `signoff` command is the project's sign-off and is required. So are OpenROAD-flow-scripts (in $FLOW_HOME), OpenROAD and its `sta`, Yosys, Verilator, Icarus Verilog and KLayout (with its Python module in $PYTHON_EXE). `make model` also needs rumur (Debian package rumur).

## Test

    bash .ci/run

runs `make ci` (scripts/ci_checks.sh): it makes release 1.1's sources (build/1.1), then three groups side by side at pinned thread counts. The function group runs lock, design, bench, coverage and mutants of the top on release 1.1 (6 threads). The partition group runs the partition's lock, design and bench on release 1.1, release 1.0's bench on its own sources, then the partition through global placement and scan stitch with its floorplan checks and their self-test, and the early constraint checks (4 threads). The third group runs the four-state reset simulation and its self-test, the saturation test of EXPIRY_COUNT_N on ctt_regs and its self-test, the top's synthesis of release 1.1 and its early constraint checks (2 threads). In a clean clone of commit 6de0549 with an empty HOME and no flow variables set, it passed 13 of 13 steps in 16.5 minutes on this 15-core machine, beside the hand-off's model sessions (an earlier clean clone, of 8ac5f18, passed in about 23 minutes with the groups at 3, 2 and 1 threads beside the top's ECO stage). Memory is its limit: the top's mutant proofs take up to 21 GB each, and in that earlier run the kernel stopped one of them for memory, as the check allows.

## Build

| target | what it makes |
|---|---|
| make chan-synth, chan-floorplan, chan-gpl, chan-place | the partition, stage by stage, in build/ctt_chan |
| make chan-cts, chan-hold, chan-grt, chan-route | clock tree with its domains balanced, hold repair at the fast corner, global and detailed routing |
| make chan-eco, chan-final, chan-gds | two ECO rounds on the routed database (flow/ctt_chan/eco.tcl and eco_timing.tcl: slew, setup and hold on the flow's extraction, clock gate enables on their ports' first buffers, rerouting of the changed nets only), fill, and the partition's GDS |
| make chan-views | the partition's LEF and its Liberty at the slow, typical and fast corners in func and shift, each corner and mode in a session of its own |
| make top-synth, top-floorplan, top-gpl, top-place, top-cts, top-route | the top, stage by stage, in build/ctt_top, on the partition's views |
| make top-eco, top-final, top-gds | ECO on the routed top (flow/ctt_top/eco.tcl): the clock trunk balanced across the hierarchy at SS by threshold-voltage and size swaps, hold listed at FF on the partition's views and across the hierarchy in both modes, delay cells where setup allows, rerouting of the changed nets; then fill, and the block's GDS with the partition's layout in its four places |
| make release-1.1-sources | rtl/ and tb/ with the patches of eco/1.1 applied, in build/1.1 |
| make chan-1.1-spares, chan-1.1-final, chan-1.1-gds, chan-1.1-views | release 1.1 of the partition in build/ctt_chan_1_1: spare cells on release 1.0's routed partition, fill, GDS and views by release 1.0's stages |
| make top-1.1-synth, top-1.1-function, top-1.1-spares, top-1.1-eco, top-1.1-final, top-1.1-gds | release 1.1 of the top in build/ctt_top_1_1: the new RTL through release 1.0's synthesis, the functional ECO on release 1.0's routed top (flow/ctt_top/eco_function.tcl with eco/1.1/ctt_regs_patch.v), spare cells, release 1.0's clock and hold ECO, slew repair and fill (flow/ctt_top/eco_final.tcl), and the block's GDS |
| make expiry-saturation, expiry-saturation-selftest | EXPIRY_COUNT_N saturating on ctt_regs alone from a forced start value, and the same run against a wrong limit, where it must fail |
| make signoff | release 1.0 from the checkout to GDS, release 1.1's stages on it, `signoff run` of release 1.1 at each level, and the checks below (hours); SIGNOFF_RECORD=1 renews runs/signoff.csv |
| make flat-timing, clock-report, chan-clock-report | flat timing of the top with the four partitions, both modes at SS and FF; insertion, skew and crossing-register arrivals for the block and for the partition alone (spare flops, whose clock pins are tied, left out and counted) |
| make idle-power, scan-shift, cell-share, floorplan-figures, reset-x | idle power against the workload's, a shift through every chain, the SLVT share, utilization and channel widths, the four-state reset simulation |
| make handoff | after make signoff: the block's and the partition's GDS, LEF abstracts, timing models (a max and a min library) in both modes at SS, TT and FF, netlists, SPEF, DEF and constraints of release 1.1 in build/handoff, with a manifest (doc/integration.rst) |
| make view-check | each level's timing models against flat timing at its ports, both modes at SS and FF |
| make own-checks-selftest, flat-timing-selftest, clock-report-selftest, reset-x-selftest, view-check-selftest, handoff-gds-selftest, chan-1.1-spares-selftest | each own check run once on a bad input, where it must fail |
| make bench, bench-chan, mutants | the sign-off function checks, on release 1.1's sources |
| make model | the Murphi models (outside CI) |

A stage is redone when the content of its inputs changes. build/ can be a link to a cache folder. doc/integration.rst describes the hand-off in build/handoff for the chip team.
