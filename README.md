# ciampino-ctt

A PCIe completion timeout and tag tracker for a four-host SmartNIC endpoint, in ASAP7 at 850 MHz. Each of four host-channel partitions (ctt_chan) hands out 256 10-bit tags to its host's DMA read engine, keeps a record per tag in two SRAM banks, matches completions against the records, passes a context per completion to the DMA write path six cycles after its header, and retires every tag exactly once, by its last completion or by a timeout on a timing wheel. The top (ctt_top) holds the per-function timeout codes, the event log and the AXI4-Lite registers. All clocks come from the one pin clk_root (850 MHz): clk_core and its 2:1 and 4:1 divided copies clk_half and clk_qtr are made by clock gates.

![routed ctt_top with its four partitions](runs/ctt_top_final.png)

The specification is doc/plan.rst, the ports and registers doc/interface.rst, and the review of the plan doc/design_review.rst.

## Status

Not signed off. Both levels are built from RTL to GDS by the project's flow and judged by a whole `signoff run` in both modes; every miss stands in signoff/pending with its figure and cause. RTL freeze is declared: the RTL has not changed since commit 429dede, and a change now needs a reason from a report, a review or a failing test. The die outline is 497.45 x 198.99 um (2.50:1).

Figures come from the whole sign-off runs of commit 873a466 (ctt_chan) and ba6e4c7 (ctt_top, same RTL and partition), on the databases that `make chan-gds` and `make top-gds` built, and from the project's own checks on the same layouts (build/checks). Records are in runs/.

| target | limit | measured | run |
|---|---|---|---|
| sustained completions, core cycles per header and host | at most 2.0 | 1.98 | signoff bench, test=workload |
| setup at SS, ctt_chan alone, func | 0 ps | -21.7 ps, 2 endpoints in u_record_pipe (FF +57.8, TT +41.1) | signoff ctt_chan, runs/ctt_chan_route.rst |
| hold, ctt_chan alone | 0 ps | -5.1 ps at FF on scan_in[1] (SS +23.8, TT +5.8) | signoff ctt_chan |
| setup and hold at SS, TT and FF, ctt_top on the partition's views, both modes | 0 ps | met (36 of 36 items) | signoff ctt_top |
| setup, flat (top and four partitions), func | 0 ps | SS -21.7 ps (each partition's clk_core, as alone), every other clock met; FF met | make flat-timing |
| hold, flat, func | 0 ps | met at SS and FF (FF +1.7 ps at worst) | make flat-timing |
| shift mode, flat | 0 ps | setup met; hold not judged (see below) | make flat-timing |
| insertion delay from the block pin, SS | clk_core 595 ps, divided clocks 715 ps | 512.5 ps clk_core, 544.5 clk_half, 508.5 clk_qtr (393, 386 and 389 of them inside ctt_chan) | make chan-clock-report, make clock-report |
| skew per domain in a partition | 80 ps | 45 clk_core, 55 clk_half, 28 clk_qtr, 39 clk_root | make chan-clock-report |
| skew across the block, between clocks at crossing registers | 100 ps | 83 ps at worst inside a partition (clk_root to clk_core); across the block clk_half misses: 137.2 ps spread, 112.5 ps from the top's clk_half registers to the partitions' | make chan-clock-report, make clock-report |
| idle standard-cell power against full load | at most 15% | 4.25% at SS (0.69 mW against 16.17 mW) | make idle-power |
| SLVT share of cells | at most 25% | 0% (19,087 LVT of 208,178 cells, flat) | make cell-share |
| starting utilization of the partition | 52% | 51.9% (55.8% routed) | make floorplan-figures |
| channels between partitions | at most 12 um | 10.008 um, no rows | make floorplan-figures |
| static IR drop | 0.5% partition, 2.5% top | 0.23% partition, 1.93% top | signoff ir |
| DRC, LVS | clean | ctt_chan clean; ctt_top LVS clean, DRC 14 markers (M5.S.2, M6.S.1) at the router's markers by the partitions' pin edge (LVS by trace, since asap7 has no deck) | signoff drc, lvs |
| routing | no marker | 1 marker in ctt_chan, 53 in ctt_top along the partitions' pin edge | signoff routing |
| coverage of lines and branches | 90% | 100% and 100% at both levels | signoff coverage |
| mutants caught, all and control | 85%, 70% | ctt_chan 26 of 30 and 18 of 20; ctt_top 27 of 30 and 18 of 20 | signoff mutants |
| scan shift through every chain | every chain | all twelve chains (two in ctt_chan alone, ten at the block pins) shift with the traced length and polarity | make scan-shift |
| four-state reset simulation | no unknown control output | pass | make reset-x |

Figures that rest on the memories' typical-only views are estimates.

## Open

Each miss below stands in signoff/pending with its figure and cause.

- ctt_chan misses setup at SS by 21.7 ps on two record-pipeline paths, which the ECO's slew repair lengthened, and hold at FF by 5.1 ps on one scan input. Its router leaves one M4 spacing marker by record bank A. Its `rtl` check can't pair 105 registers and 26 memory pins, because synthesis keeps a register array as whole words and merges equal registers (equivalence and gate simulation pass). A second ECO round and register names kept in synthesis are the next work.
- ctt_top misses clock slew at one register, leaves scan_out[9:2] unconstrained (the partition's views carry no shift-mode arcs), and its router leaves 53 spacing markers between its VDD straps and the wires to the partitions' north pins. Its deck finds 14 spacing markers at the same places. Its `levels` check can't pass until the partition's run does. Both runs say FAIL rather than OPEN, since signoff/pending was completed after they had started; every failed item of both runs is now listed.
- Across the block, the top's clk_half registers spread over 98 ps, so clk_half skew is 137 ps and the top-to-partition clk_half crossings 112.5 ps, against 100.
- The top's layout was built on the partition's views from before its ECO; sign-off timed it on the views after the ECO.
- Shift-mode hold in flat timing and the shift-mode clock figures are not judged: with test_mode held at 1, OpenSTA gives every gated clock 0 ps of source latency (150 to 330 ps missing), and the own scripts stop on it. signoff's shift timing runs on the same timer and was not checked against this.
- Surviving mutants (answered by equivalence or out of reach of a short run): ctt_chan 3, 12, 13, 21, 92, 109; ctt_top three of 30, listed in its run's report.

## Tools

The installed `signoff` command is the project's sign-off and is required. So are OpenROAD-flow-scripts (in $FLOW_HOME), OpenROAD and its `sta`, Yosys, Verilator, Icarus Verilog and KLayout (with its Python module in $PYTHON_EXE). `make model` also needs rumur (Debian package rumur).

## Test

    bash .ci/run

runs `make ci`: the function checks of both levels (lock, design, bench, coverage and mutants at the top), the four-state reset simulation and its self-test, the partition through global placement and scan stitch with its constraint and floorplan checks and their self-test, the early constraint checks of both levels, and the top's synthesis. In a clean clone with an empty HOME and no flow variables set it took 33 minutes on a loaded 15-core machine, most of it in the top's coverage and mutants (17 minutes) and the partition's placement (11 minutes).

## Build

| target | what it makes |
|---|---|
| make chan-synth, chan-floorplan, chan-gpl, chan-place | the partition, stage by stage, in build/ctt_chan |
| make chan-cts, chan-hold, chan-grt, chan-route, chan-eco, chan-final, chan-gds | clock tree, hold repair at the fast corner, global and detailed routing, the ECO on the routed database, fill, and the partition's GDS |
| make chan-views | the partition's LEF and its Liberty at the slow, typical and fast corners, each corner in a session of its own |
| make top-synth, top-floorplan, top-gpl, top-place, top-cts, top-route, top-final, top-gds | the top, stage by stage, in build/ctt_top |
| make signoff | both levels from the checkout to GDS, `signoff run` at each level, and the checks below (hours) |
| make flat-timing, clock-report | flat timing of the top with the four partitions, both modes at SS and FF; insertion, skew and crossing-register arrivals |
| make idle-power, scan-shift, cell-share, floorplan-figures, reset-x | idle power against the workload's, a shift through every chain, the SLVT share, utilization and channel widths, the four-state reset simulation |
| make handoff | after make signoff: the block's and the partition's GDS, LEF abstracts, timing models in both modes at SS, TT and FF, netlists, SPEF, DEF and constraints in build/handoff, with a manifest (doc/integration.rst) |
| make view-check | each level's timing models against flat timing at its ports, both modes at SS and FF |
| make own-checks-selftest, flat-timing-selftest, clock-report-selftest, reset-x-selftest, view-check-selftest, handoff-gds-selftest | each own check run once on a bad input, where it must fail |
| make bench, bench-chan, mutants | the sign-off function checks |
| make model | the Murphi models (outside CI) |

A stage is redone when the content of its inputs changes. build/ can be a link to a cache folder. doc/integration.rst describes the hand-off in build/handoff for the chip team.
