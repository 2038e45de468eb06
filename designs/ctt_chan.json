{
  "top": "ctt_chan",
  "files": [
    "rtl/ctt_clock_gate.sv",
    "rtl/ctt_sync.sv",
    "rtl/ctt_ram_256x64.sv",
    "rtl/ctt_wheel_ram.sv",
    "rtl/ctt_chan.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_root", "period_ns": 1.1765, "target_ns": 1.1765}],
  "reset": {"port": "blk_rst", "active": "high", "sync": true},
  "more_resets": [
    {"port": "host_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ctt_tb",
    "files": [
      "rtl/ctt_ram_256x32.sv",
      "rtl/ctt_top.sv",
      "tb/ctt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_chan0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ctt_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/ctt_chan/config.mk", "sdc": ["constraints/ctt_chan.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_completion", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
