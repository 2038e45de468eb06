# Block top: limits from the specification
kind = "block"
kit = "asap7"
cells = 26000

# Static IR drop of 3% per rail, shared between the levels since their drops add
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 1.4, fakeram7_256x32 = 0.6 }

# Shift: every clock is clk_root at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Functional: 850 MHz and the top's 2:1 divided clock
[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 2.353
uncertainty_ns = [0.008, 0.0706]

[[timing.clock]]
name = "clk_root"
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.008, 0.035]

# Host ports, south edge
[[timing.port]]
name = "h*_cpl_*"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "h*_ctx_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "h*_treq_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# Management ports, north edge
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.825]
output_ns = [0.0, 0.825]

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 1.175]
output_ns = [0.0, 1.175]

# Phase of clk_half for the AXI and event-stream interfaces
[[timing.port]]
name = "half_phase"
modes = ["func"]
output_ns = [0.0, 0.825]

# Shift: 40% of the 5 ns period each way at every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained completion rate of one header per two core cycles on every host
[[goal]]
figure = "bench_cycles_per_completion"
max = 2.0

# Block outline at RTL freeze: 497.45 x 198.99 um (2.5:1), four partitions at 52%
# starting utilization, three 10 um channels, the memory strip in the north
[[goal]]
figure = "die_area_um2"
max = 99000.0
