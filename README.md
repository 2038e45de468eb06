# ciampino-ctt

A PCIe completion timeout and tag tracker for a four-host SmartNIC endpoint, in ASAP7 at 850 MHz. Each of four host-channel partitions (ctt_chan) hands out 256 10-bit tags to its host's DMA read engine, keeps a record per tag in two SRAM banks, matches completions against the records, passes a context per completion to the DMA write path six cycles after its header, and retires every tag exactly once, by its last completion or by a timeout on a timing wheel. The top (ctt_top) holds the per-function timeout codes, the event log and the AXI4-Lite registers. All clocks come from the one pin clk_root (850 MHz): clk_core and its 2:1 and 4:1 divided copies clk_half and clk_qtr are made by clock gates.

Release 1.1 adds the EXPIRY_COUNT_N registers (expiry events per host, doc/interface.rst) and spare cells at both levels, as ECO stages on the routed databases that release 1.0's flow builds, and hands off timing models with the on-chip variation inside. Release 1.2 changes the bench, not the design: a seed regression (`make regress`) failed 295 of 2,600 runs of release 1.1's bench, and their traces gave five causes, each a fault of the bench or of its reference model and none of the design (runs/regress.rst). eco/1.2/tb.patch fixes them, and every seed passes. Its layouts, views and ports are release 1.1's. Release 1.3 repairs the partition's quarantine, which a held-up expiry cut short: an expired tag now stays quarantined for QUARANTINE x 16 ticks counted from the tick of its expiry event, as a functional ECO on the routed partition of release 1.2 (runs/ctt_chan_eco_function.rst). It also times the partition-to-top clk_half paths flat at one clk_half period and measures idle power for the whole block (runs/release_1_3.rst). Release 1.4 corrects the specification's statement of that quarantine deadline (doc/plan.rst, Tags and records) and changes nothing of the design (runs/release_1_4.rst).

![routed ctt_top of release 1.1, its spare clusters (purple) and the functional ECO's cells (green) marked](runs/ctt_top_spares.png)

The specification is doc/plan.rst, the ports and registers doc/interface.rst, the review of the plan doc/design_review.rst, and the notes for chip integration doc/integration.rst.

## Releases

| release | commit | signed off by | change |
|---|---|---|---|
| 1.0 | 04e5208 | one `make signoff SIGNOFF_RECORD=1` from a clean clone, then `make handoff`, `make view-check` and `signoff run --release` at each level (runs/release_1_0.rst) | the design as frozen |
| 1.1 | bf5a843 | `signoff run --record` of ctt_chan_1_1 and ctt_top_1_1 and every own check on the ECO stages' layouts (runs/release_1_1.rst) | EXPIRY_COUNT_N as a functional ECO on the routed top, spare cells in both levels, timing models with the derates inside |
| 1.2 | be3d5c0 (make signoff's order fixed in 675593f) | one `make signoff CORES=8 SIGNOFF_RECORD=1` from a clean clone with an empty build folder: release 1.0 built again, 1.1's stages on it, and `signoff run --release` of ctt_chan_1_2 and ctt_top_1_2 (runs/release_1_2.rst) | the bench's five faults fixed (eco/1.2/tb.patch), the seed regression, sign-off seeds that each fail with one class's fix left out, hand-off views under views/ checked by `rebuilt`, each own check's bad input as a `fault`; layouts unchanged |
| 1.3 | 083cd6d (records to 3bb5d6c) | `signoff run --record` and `signoff run --release` of ctt_chan_1_3 and ctt_top_1_3, and every own check, on the stages of flow/release_1_3.mk built step by step in this checkout from release 1.2's databases, which the stages of releases 1.0 and 1.1 built again from an empty build folder (runs/release_1_3.rst) | the quarantine counts from the tick of the expiry event (eco/1.3/rtl.patch) as a functional ECO on the partition, a directed quarantine test, flat timing of the partition-to-top clk_half paths at one period, idle power of the whole block |
| 1.4 | 1fe1a7f | one `make signoff CORES=8 SIGNOFF_RECORD=1` from a clean clone of 1fe1a7f with an empty build folder: releases 1.0, 1.1 and 1.3 built again (the same databases byte for byte), every own check, and `signoff run --release` of ctt_chan_1_3 and ctt_top_1_3; also their release runs on release 1.3's databases, and a CI dry run (runs/release_1_4.rst) | doc/plan.rst, Tags and records: the quarantine deadline stated from the tick that the expiry event carries, as release 1.3 builds it; design, layouts and views those of release 1.3 |

A release's change never runs the flow again from synthesis. rtl/, tb/, the constraints and release 1.0's stage scripts keep their content, so make finds release 1.0's databases up to date or builds them again as they were, and release 1.1's RTL and bench changes are patches in eco/1.1 that make applies to a copy in build/1.1. Release 1.2's bench change is eco/1.2/tb.patch on top of those, in build/1.2, and release 1.3's RTL and bench changes are eco/1.3/rtl.patch and eco/1.3/tb.patch, in build/1.3. doc/plan.rst (Releases) describes the stages.

## Status

**Release 1.4** is a document change: doc/plan.rst (Tags and records) now states the quarantine deadline from the tick that the expiry event carries, the update stage's tick or the next one where the tick steps at the end of that cycle, as release 1.3's matcher builds it. The design, its layouts, views and figures are release 1.3's, described below. One `make signoff` from an empty build folder on commit 1fe1a7f built every release's stages again, to the same databases byte for byte, and ctt_chan_1_3 and ctt_top_1_3 passed `signoff run --release` (runs/release_1_4.rst).

**Release 1.3** changes the partition's RTL and layout and keeps the top's layout of release 1.1. An expired tag's quarantine now counts from the tick that its expiry event carries, so a held-up expiry no longer shortens it and a late completion is reported, never delivered. The change is a functional ECO on the routed partition of release 1.2: a 156-cell patch, proven against the new RTL's netlist, takes over the 17 nets of the old deadline sum, and 71 buffers feed it from the registers that it reads (runs/ctt_chan_eco_function.rst). The bench has a directed quarantine test that release 1.2's RTL fails. Flat timing now gives the partition-to-top clk_half paths one clk_half period, where it had given them two, and they pass with 958.8 ps to spare at SS. Idle power is measured for the whole block, the top included: 9.08% against 15%. ctt_chan_1_3 and ctt_top_1_3 are signed off with `signoff run --release` (runs/release_1_3.rst), and every own check passes. signoff/pending holds no item.

Figures come from the record and release runs of ctt_chan_1_3 and ctt_top_1_3 and the own checks, all on the databases built in build/ for commit 4df6893 (runs/release_1_3.rst).

| target | limit | measured (release 1.3) | check |
|---|---|---|---|
| sustained completions, core cycles per header and host | at most 2.0 | 1.98 | signoff bench, test=workload |
| setup, ctt_chan alone, func | 0 ps | SS +0.8 ps (treq_phase output; +24.5 into the new deadline registers), TT +35.1, FF +54.4 | signoff ctt_chan_1_3 slack |
| hold, ctt_chan alone, func and shift | 0 ps | FF +8.7 ps (tag state to generation register), SS +33.8, TT +16.2 | signoff ctt_chan_1_3 slack |
| setup and hold, ctt_top on the partition's views, both modes at SS, TT and FF | 0 ps | setup SS +33.0 ps (h3_treq_phase output), TT +71.9, FF +94.3; hold FF +8.1 ps, SS +36.6, TT +18.1; shift setup SS +1,059.1 ps | signoff ctt_top_1_3 slack |
| flat timing, top and four partitions, both modes at SS and FF | 0 ps | setup +24.7 ps at worst (func SS, each partition's clk_core, the new deadline registers), +28.4 at clk_root; partition-to-top clk_half paths at one clk_half period, +958.8 ps at SS (h3_treq_tag[3]); hold +6.3 ps at worst (FF, into u_chan1's clk_half, func and shift), +36.6 ps at SS | make flat-timing |
| insertion delay from the block pin, SS | clk_core 595 ps, divided clocks 715 ps | clk_core 524.0 ps, clk_half 528.1, clk_qtr 518.2 (clk_root 474.2); from the partition's own clk_root pin 413.4, 412.6, 407.6 | make clock-report, make chan-clock-report |
| skew per domain in a partition, SS | 80 ps | clk_core 46.1, clk_half 42.2, clk_qtr 25.2, clk_root 29.9 ps | make chan-clock-report |
| clock arrival difference at crossing registers, and skew across the block | 100 ps | inside a partition 96.2 ps at worst (clk_root to clk_half); between the top and the partitions 83.6 ps at worst (top clk_half to partition clk_half, 136 pairs); top clk_root to top clk_half 90.4 ps; skew across the block clk_core 81.6, clk_half 98.6, clk_qtr 68.2, clk_root 70.9 ps | make chan-clock-report, make clock-report |
| idle standard-cell power against full load | at most 15% | 9.08% at SS for the block (6.28 mW against 69.14 mW): the top 79.5% (3.37 against 4.24 mW), each partition 4.5% (0.73 against 16.2 mW) | make idle-power |
| SLVT share of cells | at most 25% | 0% (20,487 LVT of 214,192 cells, flat) | make cell-share |
| starting utilization of the partition | 52% | 52.1% (56.7% routed) | make floorplan-figures |
| channels between partitions | at most 12 um | 10.008 um, no rows | make floorplan-figures |
| static IR drop per rail | 0.5% partition, 2.5% top | 0.17% partition; 2.31% top (VDD; 2.20% VSS) | signoff ir |
| DRC, LVS | clean | ctt_chan clean; ctt_top clean (LVS by trace, since asap7 has no deck) | signoff drc, lvs |
| router markers | none | 0 in ctt_chan; 0 in ctt_top | signoff routing |
| die area | ctt_chan at most 15,560 um2, ctt_top at most 99,000 um2 | 15,555 um2 (116.86 x 133.11 um); 98,987 um2 (497.45 x 198.99 um) | signoff goals |
| ECO against the previous release | no start cell moved or removed; ports, pins, pin order and outline kept | ctt_chan against release 1.2: 227 cells added, 298 nets rerouted, nothing resized, moved or removed; ctt_top (release 1.1's layout) against release 1.0: 1,326 cells added, 3 clock cells swapped in size or threshold voltage, 1,145 nets rerouted, none moved or removed | signoff frozen |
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

- The block's clk_half skew is 98.6 ps against 100, after release 1.1's new registers on the top's clk_half leaves (runs/ctt_top_eco_function.rst). The partition meets setup at SS by 0.8 ps (treq_phase output, as in release 1.0) and by 24.5 ps into the new deadline registers, and flat hold at FF keeps 6.3 ps.
- The top keeps 79.5% of its load power in idle, since its clk_half gate opens on the phase alone: the block's 9.08% meets 15%, but a chip budget that counted the memories' internal clock power (6.36 mW in the top, from typical-only views) would put the block at about 16%.
- The partition's patch keeps the 17 old drivers of the deadline sum in place with open outputs, and the gates that fed only them, since the frozen layout removes no cell; they still switch and leak. The patch cells are LVT and were not swapped to RVT.
- The sign-off bench's directed quarantine case runs with QUARANTINE = 1 only in its tick-step part, and it relies on the scan's timing (26 cycles to the first check of a row, 3 between checks); if that timing moves, the case fails with "the case is not tested" rather than passing silently.
- The pipeline model (make model) still moves a quarantined tag's deadline from its old deadline, since its 2-bit tick count has no room for the longer quarantine, so it does not check the quarantine's length (doc/plan.rst).
- The view check's derated setup and hold agree partly by construction: the model session takes them from the same port slacks as the check's flat side (runs/timing_models.rst).
- The saturation of EXPIRY_COUNT_N is tested on ctt_regs alone with a forced start value (make expiry-saturation), outside the sign-off bench, so a mutant on its compare would survive the sign-off's mutant check. No run of the sign-off bench can reach it: one host needs at least 524,280 clk_core cycles (617 us) of expiries and quarantine returns before its count can reach 0xFFFF, while the twelve runs together simulate about 160 us and must stay under 40 s together (runs/release_1_2.rst).
- Bench fault class E (the model's quarantine return behind a busy event path) has a fixed sign-off seed, axi 2400, which fails with that fix alone left out, but no directed case (runs/regress_release_bound.rst).
- How late the expiries of an overloaded tick come is bounded by the bench's general expiry bound only, since the specification gives no bound for it.
- The seed regression runs at sign-off's period and with Verilator's start values of seed 1 only.
- Surviving mutants (runs/mutants.rst): ctt_chan 3, 12, 13, 21 (all) and 109 (control), 26 of 30 and 19 of 20; ctt_top 21 and 27, 28 of 30 and 20 of 20.
- Release 1.3 was built and signed off step by step in one checkout. scripts/signoff_all.sh with release 1.3's steps first ran from an empty folder for release 1.4 (every step passed, 252.6 minutes, runs/release_1_4.rst); `make view-check` is not one of its steps and ran after it.
- The top's sign-off judges its layout, which is release 1.1's, against release 1.0's with [frozen]; sign-off refuses a start that is the final layout itself.
- Not run for release 1.3: power in shift mode. No spare cell was used: the patch needed 227 cells, more than a spare cluster holds.

## Tools

The installed `signoff` command is the project's sign-off and is required. So are OpenROAD-flow-scripts (in $FLOW_HOME), OpenROAD and its `sta`, Yosys, Verilator, Icarus Verilog and KLayout (with its Python module in $PYTHON_EXE). `make model` also needs rumur (Debian package rumur).

## Test

    bash .ci/run

runs `make ci` (scripts/ci_checks.sh): it makes the sources of releases 1.1, 1.2 and 1.3 (build/1.1, build/1.2, build/1.3), then three groups side by side at pinned thread counts. The function group runs lock, design, bench, coverage and mutants of the top on release 1.3 (6 threads). The partition group runs the partition's lock, design and bench on release 1.3, release 1.0's bench on its own sources, then the partition through global placement and scan stitch with its floorplan checks and their self-test, the early constraint checks, and the proof of release 1.3's patch against the new RTL's netlist at the registers that read its nets, with its self-test, which must fail with the taken nets' polarity as synthesized (4 threads). The third group runs the four-state reset simulation and its self-test, the saturation test of EXPIRY_COUNT_N on ctt_regs and its self-test, the top's synthesis of release 1.1's RTL (which releases 1.2 and 1.3 keep) and its early constraint checks, the seed regression's self-test, which must fail release 1.1's bench on expiry seed 5, the class patches' self-test, and the quarantine test on release 1.2's RTL with release 1.3's bench, which must fail (2 threads). A dry run of commit 1fe1a7f in a clean clone with an empty HOME passed 18 of 18 steps in 15.8 minutes on 15 cores, at lowered priority beside a running rebuild; later commits change only documents and run records.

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
| make signoff | release 1.0 from the checkout to GDS, release 1.1's and 1.3's stages on it, the checks below, the hand-off, and `signoff run --release` of release 1.3 at each level (252.6 minutes on 15 cores for release 1.4, runs/release_1_4.rst); SIGNOFF_RECORD=1 renews runs/signoff.csv |
| make flat-timing, clock-report, chan-clock-report | flat timing of the top with the four partitions, both modes at SS and FF; insertion, skew and crossing-register arrivals for the block and for the partition alone (spare flops, whose clock pins are tied, left out and counted) |
| make idle-power, scan-shift, cell-share, floorplan-figures, reset-x | idle power against the workload's, a shift through every chain, the SLVT share, utilization and channel widths, the four-state reset simulation |
| make handoff, handoff-chan | after make signoff: the block's and the partition's GDS, LEF abstracts, timing models (a max and a min library) in both modes at SS, TT and FF, netlists, SPEF, DEF and constraints of release 1.3 (the partition's 1.3 layout, the top's of release 1.1) in build/handoff, with a manifest (doc/integration.rst); handoff-chan makes the partition's views alone |
| make view-check | each level's timing models against flat timing at its ports, both modes at SS and FF |
| make own-checks-selftest, flat-timing-selftest, clock-report-selftest, reset-x-selftest, view-check-selftest, handoff-gds-selftest, chan-1.1-spares-selftest | each own check run once on a bad input, where it must fail |
| make release-1.2-sources | release 1.1's sources with eco/1.2/tb.patch, in build/1.2 |
| make release-1.3-sources | release 1.2's sources with eco/1.3/rtl.patch and eco/1.3/tb.patch, in build/1.3 |
| make chan-1.3-synth, chan-1.3-function, chan-1.3-final, chan-1.3-gds, chan-1.3-views | release 1.3 of the partition in build/ctt_chan_1_3: the 1.3 RTL through release 1.0's synthesis, the patch's nets and its proof (flow/scripts/eco_redrive.py with eco/1.3/ctt_chan_patch.v), the functional ECO on release 1.2's routed partition (flow/ctt_chan/eco_function.tcl), then fill, GDS and views by release 1.0's stages |
| make top-1.3-gds | build/ctt_top_1_3: links to the top's layout of release 1.1 and the block's GDS with the 1.3 partition |
| make chan-1.3-patch-check, chan-1.3-patch-selftest, quarantine-selftest | the patch against the new netlist at the 34 registers that read its nets, the same with the taken nets' polarity as synthesized, where it must fail, and the quarantine test on release 1.2's RTL, where it must fail |
| make chan-1.3-picture | runs/ctt_chan_eco_1_3.png, the routed partition with the patch cells marked |
| make regress, regress-selftest | the seed regression (outside CI): every bench test over 200 seeds, 400 for expiry and axi, on REGRESS_RELEASE (default 1.3) with REGRESS_JOBS side by side, a table in build/regress/RELEASE/summary.rst; the self-test must fail release 1.1's expiry seed 5 |
| make regress-classes, regress-classes-selftest | (outside CI) release 1.1's bench with the five fixes of eco/1.2/tb.patch (one patch each in tests/regress/classes) added one by one and left out one by one, over expiry 1 to 400, axi 1 to 400 and random 1 to 200, a table in build/classes/classes.rst (runs/regress_classes.rst); the self-test checks that the five patches make eco/1.2/tb.patch and that leaving any one out does not |
| make views | copies each level's hand-off LEF and Liberty into views/, where the rebuilt check of the release's sign-off compares them with build/handoff |
| make bench, bench-chan, mutants | the sign-off function checks, on release 1.3's sources |
| make model | the Murphi models (outside CI) |

A stage is redone when the content of its inputs changes. build/ can be a link to a cache folder. doc/integration.rst describes the hand-off in build/handoff for the chip team.
