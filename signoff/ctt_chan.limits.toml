# Host-channel partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

# Static IR drop of 3% per rail, shared between the levels since their drops add
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 1.4, fakeregfile_128x64 = 1.2 }

# Shift: every clock is clk_root at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Functional: 850 MHz and its 2:1 and 4:1 divided clocks
[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 2.353
uncertainty_ns = [0.008, 0.0706]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 4.706
uncertainty_ns = [0.008, 0.1412]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_root"
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.008, 0.035]

# Sustained completion rate of one header per two core cycles
[[goal]]
figure = "bench_cycles_per_completion"
max = 2.0

# Partition outline at RTL freeze: 116.86 x 133.11 um, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 15560.0
