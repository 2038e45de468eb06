{
  "top": "ctt_top",
  "files": [
    "rtl/ctt_clock_gate.sv",
    "rtl/ctt_sync.sv",
    "rtl/ctt_ram_256x64.sv",
    "rtl/ctt_ram_256x32.sv",
    "rtl/ctt_wheel_ram.sv",
    "rtl/ctt_chan.sv",
    "rtl/ctt_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_root", "period_ns": 1.1765, "target_ns": 1.1765}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "h0_rst_n", "active": "low", "sync": false},
    {"port": "h1_rst_n", "active": "low", "sync": false},
    {"port": "h2_rst_n", "active": "low", "sync": false},
    {"port": "h3_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ctt_tb",
    "files": ["tb/ctt_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ctt_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/ctt_top/config.mk", "sdc": ["constraints/ctt_top.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_completion", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
