# ciampino-ctt

A PCIe completion timeout and tag tracker for a four-host SmartNIC endpoint, in ASAP7 at 850 MHz. Each of four host-channel partitions (ctt_chan) hands out 256 10-bit tags to its host's DMA read engine, keeps a record per tag in two SRAM banks, matches completions against the records, passes a context per completion to the DMA write path six cycles after its header, and retires every tag exactly once, by its last completion or by a timeout on a timing wheel. The top (ctt_top) holds the per-function timeout codes, the event log and the AXI4-Lite registers. All clocks come from the one pin clk_root (850 MHz): clk_core and its 2:1 and 4:1 divided copies clk_half and clk_qtr are made by clock gates.

![placed ctt_top](runs/ctt_top_place.png)

The specification is doc/plan.rst, the ports and registers doc/interface.rst, and the review of the plan doc/design_review.rst.

## Status

Not signed off. The RTL, the testbench, the Murphi models, the constraints of both levels and both modes, and the flows of both levels through detailed placement are in. Clock trees, routing, GDS, hand-off views and a whole `signoff` run at either level are not done yet, so most targets below have no figure. RTL freeze has not been declared.

| target | limit | measured | run |
|---|---|---|---|
| sustained completions, core cycles per header and host | at most 2.0 | 1.98 | bench test=workload, commit 429dede |
| context latency | at most 7 core cycles after the header | 6 edges after capture, every context | every bench run |
| setup at SS, clk_core (1,176 ps, 35 ps uncertainty) | 0 ps | +54 ps placed, ideal clocks, estimate | runs/ctt_chan_place.rst |
| setup at SS, clk_half and clk_qtr | 0 ps | +55 ps and +100 ps placed, ideal clocks | runs/ctt_chan_place.rst |
| setup at SS, clk_root paths and ports of the partition | 0 ps | +37 ps (treq_phase) | runs/ctt_chan_place.rst |
| setup and hold, shift mode | 0 ps | not run | |
| hold at FF | 0 ps | not run after a clock tree | |
| insertion delay clk_core, divided clocks | 595 ps, 715 ps | not run | |
| skew per domain in a partition, across the block | 80 ps, 100 ps | not run | |
| idle power against full load | at most 15% | not run | |
| SLVT share of cells | at most 25% | 0 (the flow maps to RVT and LVT only) | flow/ctt_chan/config.mk |
| starting utilization of the partition | 52% | 51.9% | runs/ctt_chan_place.rst |
| channels between partitions | at most 12 um | 10.02 um | runs/ctt_top_place.rst |
| outline | near 2.5:1 | 497.50 x 198.99 um (2.50:1) from the current partition; the top's placement used an earlier outline, 503.98 x 201.69 um | doc/plan.rst, runs/ctt_top_place.rst |
| static IR drop | 1% partition, 2% top | not run | |
| coverage of lines and branches | 90% | 100% (825 lines) and 100% (370 branches) | signoff coverage on ctt_top, commit 429dede |
| mutants caught, all and control | 85%, 70% | 27 of 30, 18 of 20 | signoff mutants on ctt_top |

Placed figures rest on typical-only SRAM views and placement parasitics, and are estimates.

## Tools

The installed `signoff` command is the project's sign-off and is required. So are OpenROAD-flow-scripts (in $FLOW_HOME), OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout. `make model` also needs rumur (Debian package rumur).

## Test

    bash .ci/run

runs `make ci`: the function checks of both levels (lock, design, bench, and mutants at the top), the four-state reset simulation and its self-test, the partition through global placement and scan stitch with its constraint and floorplan checks and their self-test, the early constraint checks of both levels, and the top's synthesis. It took 30 minutes on 6 cores in a clean clone with an empty HOME, most of it in the mutants (16 minutes) and the partition's placement (9 minutes).

## Build

| target | what it makes |
|---|---|
| make chan-synth, chan-floorplan, chan-gpl, chan-place | the partition, stage by stage, in build/ctt_chan |
| make chan-views | the partition's LEF and Liberty views for the top |
| make top-synth, top-floorplan, top-gpl, top-place | the top, stage by stage, in build/ctt_top |
| make bench, bench-chan, mutants | the sign-off function checks |
| make reset-x | the four-state reset simulation |
| make model | the Murphi models (outside CI) |

A stage is redone when the content of its inputs changes. build/ can be a link to a cache folder.
