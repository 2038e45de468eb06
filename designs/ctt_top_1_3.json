{
  "top": "ctt_top",
  "files": [
    "build/1.3/rtl/ctt_pkg.sv",
    "build/1.3/rtl/ctt_clock_gate.sv",
    "build/1.3/rtl/ctt_sync.sv",
    "build/1.3/rtl/ctt_ram_256x64.sv",
    "build/1.3/rtl/ctt_wheel_ram.sv",
    "build/1.3/rtl/ctt_clock_ctrl.sv",
    "build/1.3/rtl/ctt_free_list.sv",
    "build/1.3/rtl/ctt_tag_state.sv",
    "build/1.3/rtl/ctt_allocator.sv",
    "build/1.3/rtl/ctt_record_pipe.sv",
    "build/1.3/rtl/ctt_matcher.sv",
    "build/1.3/rtl/ctt_wheel.sv",
    "build/1.3/rtl/ctt_event_queue.sv",
    "build/1.3/rtl/ctt_chan.sv",
    "build/1.3/rtl/ctt_ram_256x32.sv",
    "build/1.3/rtl/ctt_top_clock.sv",
    "build/1.3/rtl/ctt_regs.sv",
    "build/1.3/rtl/ctt_function_replica.sv",
    "build/1.3/rtl/ctt_function_table.sv",
    "build/1.3/rtl/ctt_event_buffer.sv",
    "build/1.3/rtl/ctt_event_log.sv",
    "build/1.3/rtl/ctt_top.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "h0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "h1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "h2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "h3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctt_tb",
    "files": [
      "build/1.3/tb/ctt_ref_pkg.sv",
      "build/1.3/tb/ctt_tb_pkg.sv",
      "build/1.3/tb/ctt_tb_host.sv",
      "build/1.3/tb/ctt_tb_axi.sv",
      "build/1.3/tb/ctt_tb_events.sv",
      "build/1.3/tb/ctt_tb.sv"
    ],
    "inc": [
      "build/1.3/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random +seed=11",
      "+test=expiry +seed=5",
      "+test=race",
      "+test=host_reset",
      "+test=block_reset",
      "+test=axi +seed=32",
      "+test=axi +seed=2400",
      "+test=backpressure +quarantine",
      "+test=contract",
      "+test=one_parity"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/1.3/tb/ctt_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "ctt_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctt_top/config.mk",
    "sdc": [
      "constraints/ctt_top.func.sdc"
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