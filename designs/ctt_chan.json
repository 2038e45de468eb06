{
  "top": "ctt_chan",
  "files": [
    "rtl/ctt_pkg.sv",
    "rtl/ctt_clock_gate.sv",
    "rtl/ctt_sync.sv",
    "rtl/ctt_ram_256x64.sv",
    "rtl/ctt_wheel_ram.sv",
    "rtl/ctt_clock_ctrl.sv",
    "rtl/ctt_free_list.sv",
    "rtl/ctt_tag_state.sv",
    "rtl/ctt_allocator.sv",
    "rtl/ctt_record_pipe.sv",
    "rtl/ctt_matcher.sv",
    "rtl/ctt_wheel.sv",
    "rtl/ctt_event_queue.sv",
    "rtl/ctt_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_root",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    }
  ],
  "reset": {
    "port": "blk_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctt_tb",
    "files": [
      "rtl/ctt_ram_256x32.sv",
      "rtl/ctt_top_clock.sv",
      "rtl/ctt_regs.sv",
      "rtl/ctt_function_replica.sv",
      "rtl/ctt_function_table.sv",
      "rtl/ctt_event_buffer.sv",
      "rtl/ctt_event_log.sv",
      "rtl/ctt_top.sv",
      "tb/ctt_ref_pkg.sv",
      "tb/ctt_tb_pkg.sv",
      "tb/ctt_tb_host.sv",
      "tb/ctt_tb_axi.sv",
      "tb/ctt_tb_events.sv",
      "tb/ctt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random",
      "+test=random +seed=2",
      "+test=expiry",
      "+test=race",
      "+test=host_reset",
      "+test=block_reset",
      "+test=axi",
      "+test=backpressure",
      "+test=contract",
      "+test=one_parity"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ctt_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctt_chan/config.mk",
    "sdc": [
      "constraints/ctt_chan.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_completion",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}