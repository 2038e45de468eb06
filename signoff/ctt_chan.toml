include = "signoff/ctt_chan.limits.toml"
design = "designs/ctt_chan.json"

[files]
synth = "build/ctt_chan/synth.v"
odb = "build/ctt_chan/final.odb"
gds = "build/ctt_chan/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

# In the top's RTL, which the partition's bench runs around it
[[macro]]
name = "fakeram7_256x32"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ctt_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctt_chan.shift.sdc"]

# Port budgets of the partition: the block's, less 80 ps for the top's buffer
# and wire on the host ports, and half of the clk_half hop on the north ports
[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "ctx_*"
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "treq_*"
modes = ["func"]
input_ns = [0.0, 1.020]
output_ns = [0.0, 1.020]

[[timing.port]]
name = "fn_*"
modes = ["func"]
input_ns = [0.0, 1.352]
output_ns = [0.0, 1.352]

[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 1.352]
output_ns = [0.0, 1.352]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.352]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 1.352]

[[timing.port]]
name = "blk_rst"
modes = ["func"]
input_ns = [0.0, 0.600]

# The scan inputs reach the chains' first flops in functional mode too
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.600]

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

# The host reset pin is asynchronous to clk_root
[[crossing]]
scheme = "synchroniser"
from = ["host_rst_n"]
modes = ["func"]
reason = "host reset pin, asynchronous to clk_root; two-flop synchronizer in ctt_clock_ctrl"

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the test_mode gates on scan_out are added by the flow's scan scripts"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses from one clock subtree to another"
