include = "signoff/ctt_top.limits.toml"
design = "designs/ctt_top_1_3.json"

[files]
synth = "build/ctt_top_1_1/synth.v"
odb = "build/ctt_top_1_1/final.odb"
gds = "build/ctt_top_1_3/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/1.3/rtl/fakeregfile_128x64.sv"]

# The partition, hardened once and placed four times. Its views differ by
# mode: the func views hold test_mode and scan_en at 0, so they have no scan
# arcs, and the shift views come from the partition's shift constraints.
# A macro's lib is chosen by corner alone, so shift is timed at corners of
# its own (SS_shift, TT_shift, FF_shift) with the kit's libraries of SS, TT
# and FF and the partition's shift views.
[[macro]]
name = "ctt_chan"
lef = "build/chan_views_1_3/ctt_chan.lef"
report = "build/signoff/ctt_chan_1_3/report.json"
gds = "build/ctt_chan_1_3/final.gds"
lib = { slow = "build/chan_views_1_3/ctt_chan_slow.lib", typical = "build/chan_views_1_3/ctt_chan_typical.lib", fast = "build/chan_views_1_3/ctt_chan_fast.lib", SS_shift = "build/chan_views_1_3/ctt_chan_shift_slow.lib", TT_shift = "build/chan_views_1_3/ctt_chan_shift_typical.lib", FF_shift = "build/chan_views_1_3/ctt_chan_shift_fast.lib" }

# Corners
[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[[corner]]
name = "SS_shift"
role = "slow"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "TT_shift"
role = "typical"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
]

[[corner]]
name = "FF_shift"
role = "fast"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ctt_top.func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/ctt_top.shift.sdc"]
corners = ["SS_shift", "TT_shift", "FF_shift"]

# The scan inputs reach the chains' first flops in functional mode too
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.600]

# The block reset is asynchronous to clk_root
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "block reset pin, asynchronous to clk_root, met by the two-flop synchronizer u_clock.u_reset_sync"

# The host resets pass straight to the partitions
[[crossing]]
scheme = "other"
from = ["h0_rst_n", "h1_rst_n", "h2_rst_n", "h3_rst_n"]
modes = ["func"]
reason = "host reset pins, asynchronous to clk_root, wired to host_rst_n of partition N with no logic in the top. The partition's two-flop synchronizer is judged by the partition's own crossings check"

# Scan in the top's own logic is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"]
stage = "layout"
reason = "the flow's scan scripts swap the top's flops for scan flops, stitch chains 0 and 1 with their lockup latches, and gate scan_out[1:0] with test_mode. Chains 2 to 9 pass through the partitions as in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain of the top crosses from clk_root to the top's clk_half"

# Outputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["h0_treq_tag[8]", "h0_treq_tag[9]", "h1_treq_tag[8]", "h1_treq_tag[9]", "h2_treq_tag[8]", "h2_treq_tag[9]", "h3_treq_tag[8]", "h3_treq_tag[9]"]
reason = "tags on the link are 0x100 plus the partition's 8-bit index, so tag bits 9 and 8 are always 0 and 1"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the registers answer only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

# The top's layout is release 1.1's, which sign-off refuses as its own start,
# so frozen judges it against release 1.0's as release 1.1 did
[frozen]
start = "build/ctt_top/6_final.odb"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_regs.expiry_count*", "spare_*_sdfhx1_*", "clock_branch_east", "clock_branch_west", "clock_delay_gate_2_04468"]
reason = "the 64 EXPIRY_COUNT_N registers are new sinks on clk_half leaves of the top's tree, and the spare scan flops, clock, scan enable and inputs tied low, are new sinks to the clock tree check. The clock balance of the hold ECO swaps three cells of the tree for a smaller size or the other threshold voltage, each in its place with its sinks, which the clock tree check counts as changes"

# Hand-off views, committed with their generator (make handoff, then make views)
[[rebuilt]]
committed = "views/ctt_top/ctt_top.lef"
built = "build/handoff/lef/ctt_top.lef"

[[rebuilt]]
committed = "views/ctt_top/ctt_top_*.lib"
built = "build/handoff/lib/ctt_top_*.lib"

# Own checks of the block, each planted with the bad input of its self-test.
# A fault's copy of the project keeps only the reports of the sign-off runs,
# so flat timing reads the hand-off's copies of both levels' netlists and
# parasitics (tests/faults/signoff_outputs.sh).

# Flat timing, func at SS, 7 minutes
[[fault]]
name = "partition_spef_cut"
build = "truncate -s $(( $(stat -c %s build/handoff/spef/ctt_chan_SS.spef) / 2 )) build/handoff/spef/ctt_chan_SS.spef"
command = "bash tests/faults/signoff_outputs.sh build/faults_work/outputs && make flat-timing CHAN_SIGNOFF=build/faults_work/outputs/ctt_chan TOP_SIGNOFF=build/faults_work/outputs/ctt_top TIMING_MODES=func TIMING_CORNERS=SS TIMING_THREADS=1"
says = "netlists and SPEF not read"
release = true
needs = ["build/handoff/netlist/ctt_chan.v", "build/handoff/netlist/ctt_top.v", "build/handoff/spef/ctt_chan_SS.spef", "build/handoff/spef/ctt_top_SS.spef"]

# Utilization and channels, seconds
[[fault]]
name = "wide_channel"
build = "openroad -no_init -exit -threads 1 tests/faults/wide_channel.tcl"
command = "make floorplan-figures"
says = "floorplan-figures: FAIL"
release = true
needs = ["build/ctt_top_1_1/6_final.odb", "build/ctt_chan_1_3/6_final.odb", "build/ctt_chan/2_scan.odb"]

# Block GDS with the partition merged in, 40 seconds
[[fault]]
name = "partition_gds_shape_missing"
build = "${PYTHON_EXE:-python3} tests/faults/gds_drop_shape.py"
command = "${PYTHON_EXE:-python3} flow/handoff/gds_check.py build/handoff/gds/ctt_top.gds build/handoff/gds/ctt_chan.gds"
says = "FAIL layer"
release = true
needs = ["build/handoff/gds/ctt_top.gds", "build/handoff/gds/ctt_chan.gds"]

# Four-state reset simulation
[[fault]]
patch = "tests/faults/reset_x_no_reset.patch"
command = "make reset-x"
says = "RESET X FAIL"

# Saturation of EXPIRY_COUNT_N on ctt_regs
[[fault]]
patch = "tests/faults/expiry_count_stops_short.patch"
command = "make expiry-saturation"
says = "EXPIRY SATURATION FAIL"
