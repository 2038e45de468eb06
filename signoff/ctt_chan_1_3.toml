include = "signoff/ctt_chan.limits.toml"
design = "designs/ctt_chan_1_3.json"

[files]
synth = "build/ctt_chan_1_3/synth.v"
odb = "build/ctt_chan_1_3/final.odb"
gds = "build/ctt_chan_1_3/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/1.3/rtl/fakeregfile_128x64.sv"]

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
reason = "host reset pin, asynchronous to clk_root, met by the two-flop synchronizer u_clock_ctrl.u_host_sync"

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the test_mode gates on scan_out are added by the flow's scan scripts"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the scan stitch inserts where a chain passes from one clock subtree to the next (clk_root, clk_core, clk_half, clk_qtr)"

# Header and descriptor bits that the tracker never reads
[[allow]]
what = "unread_input"
names = ["cpl_hdr[10]", "cpl_hdr[11]", "cpl_hdr[12]", "cpl_hdr[13]", "cpl_hdr[15]", "cpl_hdr[16]", "cpl_hdr[17]", "cpl_hdr[18]", "cpl_hdr[20]", "cpl_hdr[21]", "cpl_hdr[22]", "cpl_hdr[24]", "cpl_hdr[25]", "cpl_hdr[26]", "cpl_hdr[27]", "cpl_hdr[28]", "cpl_hdr[29]", "cpl_hdr[30]", "cpl_hdr[31]", "cpl_hdr[44]", "cpl_hdr[71]", "cpl_hdr[80]", "cpl_hdr[81]", "cpl_hdr[82]", "cpl_hdr[83]", "cpl_hdr[84]", "cpl_hdr[85]", "cpl_hdr[86]", "cpl_hdr[87]", "cpl_hdr[88]", "cpl_hdr[89]", "cpl_hdr[90]", "cpl_hdr[91]", "cpl_hdr[92]", "cpl_hdr[93]", "cpl_hdr[94]", "cpl_hdr[95]", "cpl_hdr[96]", "cpl_hdr[97]", "cpl_hdr[98]", "cpl_hdr[99]", "cpl_hdr[100]", "cpl_hdr[101]", "cpl_hdr[102]", "cpl_hdr[103]", "cpl_hdr[104]", "cpl_hdr[105]", "cpl_hdr[106]", "cpl_hdr[107]", "cpl_hdr[108]", "cpl_hdr[109]", "cpl_hdr[110]", "cpl_hdr[111]", "cpl_hdr[112]", "cpl_hdr[113]", "cpl_hdr[114]", "cpl_hdr[115]", "cpl_hdr[116]", "cpl_hdr[117]", "cpl_hdr[118]", "cpl_hdr[119]", "cpl_hdr[120]", "cpl_hdr[121]", "cpl_hdr[122]", "cpl_hdr[123]", "cpl_hdr[124]", "cpl_hdr[125]", "cpl_hdr[126]", "cpl_hdr[127]"]
reason = "the port carries the whole completion header, and the tracker does not use the rest of DW0 (Fmt, Type, TC, Attr, LN, TH, TD, AT), BCM, the reserved bit 71, the Requester ID or DW3"

[[allow]]
what = "unread_input"
names = ["treq_desc[33]", "treq_desc[34]", "treq_desc[35]", "treq_desc[36]", "treq_desc[37]", "treq_desc[38]", "treq_desc[39]", "treq_desc[40]", "treq_desc[41]", "treq_desc[42]", "treq_desc[43]", "treq_desc[44]", "treq_desc[45]", "treq_desc[46]", "treq_desc[47]", "treq_desc[48]", "treq_desc[49]", "treq_desc[50]", "treq_desc[51]", "treq_desc[52]", "treq_desc[53]", "treq_desc[54]", "treq_desc[55]", "treq_desc[56]", "treq_desc[57]", "treq_desc[58]", "treq_desc[59]", "treq_desc[60]", "treq_desc[61]", "treq_desc[62]", "treq_desc[63]"]
reason = "the port carries the whole 64-bit descriptor, and bits 63 to 33 hold the read's address, which the tracker does not keep"

# The functional ECO of release 1.3 on release 1.2's layout
[frozen]
start = "build/ctt_chan_1_1/6_final.odb"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]

# Hand-off views, committed with their generator (make handoff, then make views)
[[rebuilt]]
committed = "views/ctt_chan/ctt_chan.lef"
built = "build/handoff/lef/ctt_chan.lef"

[[rebuilt]]
committed = "views/ctt_chan/ctt_chan_*.lib"
built = "build/handoff/lib/ctt_chan_*.lib"

# Own checks of the partition, each planted with the bad input of its
# self-test. A fault's copy of the project keeps only the reports of the
# sign-off runs, so the timing checks read the hand-off's copies of the
# partition's netlist and parasitics (tests/faults/signoff_outputs.sh).

# Idle power of the block, 3.5 minutes
[[fault]]
patch = "tests/faults/idle_power_workload_as_idle.patch"
command = "make idle-power"
says = "idle-power: FAIL"
release = true
needs = ["build/ctt_chan_1_3/6_final.odb", "build/ctt_top_1_1/6_final.odb"]

# Scan shift of the partition alone, 1.5 minutes
[[fault]]
name = "scan_enable_low"
build = "FAULT_CHAN_ODB=build/ctt_chan_1_3/6_final.odb openroad -no_init -exit -threads 1 tests/faults/scan_enable_low.tcl"
command = "make scan-shift CHECK_TOP_ODB="
says = "scan-shift: FAIL"
release = true
needs = ["build/ctt_chan_1_3/6_final.odb"]

# SLVT share, seconds
[[fault]]
name = "cells_to_slvt"
build = "FAULT_CHAN_ODB=build/ctt_chan_1_3/6_final.odb openroad -no_init -exit -threads 1 tests/faults/cells_to_slvt.tcl"
command = "make cell-share"
says = "cell-share: FAIL"
release = true
needs = ["build/ctt_chan_1_3/6_final.odb", "build/ctt_top_1_1/6_final.odb"]

# Floorplan rules on the placed partition, seconds. The database is not
# made again, since its stage would start from synthesis in the copy.
[[fault]]
name = "turned_bank"
build = "openroad -no_init -exit -threads 1 tests/faults/turn_bank.tcl"
command = "make chan-floorplan-check CORES=1 -o build/ctt_chan/3_scan.odb"
says = "FAIL memory places and orientation"
release = true
needs = ["build/ctt_chan/3_scan.odb"]

# Reach rule of the spare stage, on release 1.0's routed partition. The
# stage runs at the 4 threads that built release 1.1, since the router's
# result depends on the count: about 35 minutes clean, 3 with the fault.
[[fault]]
patch = "tests/faults/spares_coarse_grid.patch"
command = "CHAN_START_DB=build/ctt_chan/5_eco2.odb CHAN_BUILD=build/faults_work/spares CORES=4 openroad -exit -no_init -threads 4 flow/ctt_chan/eco_spares.tcl"
says = "um from the nearest cluster, over"
release = true
needs = ["build/ctt_chan/5_eco2.odb"]

# Timing models against flat timing, func at SS, 1.2 minutes. The hand-off
# pair without derates, as the models of release 1.0 were.
[[fault]]
name = "models_without_derates"
build = "cp build/handoff_work/nominal_lib/ctt_chan_func_SS_max.lib build/handoff_work/nominal_lib/ctt_chan_func_SS_min.lib build/handoff/lib/"
command = "bash tests/faults/signoff_outputs.sh build/faults_work/outputs && make --no-print-directory -f flow/handoff.mk view-check CHAN_SIGNOFF=build/faults_work/outputs/ctt_chan TOP_SIGNOFF=build/faults_work/outputs/ctt_top VIEW_CHECK_LEVELS=ctt_chan VIEW_CHECK_MODES=func VIEW_CHECK_CORNERS=SS HANDOFF_THREADS=1 -o build/handoff/lib/ctt_chan_func_SS_max.lib -o build/handoff/lib/ctt_chan_func_SS_min.lib -o build/handoff_work/nominal_lib/ctt_chan_func_SS_max.lib -o build/handoff_work/nominal_lib/ctt_chan_func_SS_min.lib -o build/handoff_work/seq/SS/stamp"
says = "|view-flat| <= 10  FAIL"
release = true
needs = ["build/handoff/netlist/ctt_chan.v", "build/handoff/spef/ctt_chan_SS.spef", "build/handoff_work/seq/SS/*.lib"]

# Clock report of the partition, func at SS, 2 minutes
[[fault]]
name = "partition_spef_missing"
build = "rm build/handoff/spef/ctt_chan_SS.spef"
command = "bash tests/faults/signoff_outputs.sh build/faults_work/outputs && make chan-clock-report CHAN_SIGNOFF=build/faults_work/outputs/ctt_chan TIMING_MODES=func TIMING_THREADS=1"
says = "missing input"
release = true
needs = ["build/handoff/netlist/ctt_chan.v", "build/handoff/spef/ctt_chan_SS.spef"]
