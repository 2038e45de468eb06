include = "signoff/ctt_top.limits.toml"
design = "designs/ctt_top.json"

[files]
synth = "build/ctt_top/synth.v"
odb = "build/ctt_top/final.odb"
gds = "build/ctt_top/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

# The partition, hardened once and placed four times
[[macro]]
name = "ctt_chan"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ctt_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctt_top.shift.sdc"]

# The scan inputs reach the chains' first flops in functional mode too
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.600]

# The block reset and the host resets are asynchronous to clk_root
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "h0_rst_n", "h1_rst_n", "h2_rst_n", "h3_rst_n"]
modes = ["func"]
reason = "reset pins, asynchronous to clk_root; rst_n meets the two-flop synchronizer in ctt_top_clock, hN_rst_n the one in partition N"
