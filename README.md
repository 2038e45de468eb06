# ciampino-ctt

A PCIe completion timeout and tag tracker for a four-host SmartNIC endpoint, in ASAP7 at 850 MHz. Each of four host-channel partitions (ctt_chan) hands out 256 10-bit tags to its host's DMA read engine, keeps a record per tag in two SRAM banks, matches completions against the records, passes a context per completion to the DMA write path six cycles after its header, and retires every tag exactly once, by its last completion or by a timeout on a timing wheel. The top (ctt_top) holds the per-function timeout codes, the event log and the AXI4-Lite registers. Clocks are clk_root (850 MHz) and its gated copies clk_core, clk_half (425 MHz) and clk_qtr (212.5 MHz), all from one pin.

The specification is doc/plan.rst, the ports and registers doc/interface.rst, the review of the plan doc/design_review.rst.

## Status

Not signed off. The RTL, the testbench and the partition's flow through placement are in; clock trees, routing and sign-off are not run yet.

## Tools

The installed `signoff` command is the project's sign-off and is required, with OpenROAD-flow-scripts (in $FLOW_HOME), OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout. `make model` also needs rumur (Debian package).

## Test

    bash .ci/run

runs `make ci`: the function checks of both levels (lock, design, bench, mutants), the partition's flow through global placement, its floorplan rules and their self-test, and the early constraint checks of both levels.
