{
  "top": "pfc",
  "files": [
    "rtl/pfc_pkg.sv",
    "rtl/pfc_sync.sv",
    "rtl/pfc_reset_sync.sv",
    "rtl/pfc_clock_gate.sv",
    "rtl/pfc_clock_ctrl.sv",
    "rtl/pfc_ram_tag.sv",
    "rtl/pfc_ram_stream.sv",
    "rtl/pfc_ram_bank.sv",
    "rtl/pfc_ram_prefetch.sv",
    "rtl/pfc_port.sv",
    "rtl/pfc_config.sv",
    "rtl/pfc_arbiter.sv",
    "rtl/pfc_stride.sv",
    "rtl/pfc_tag_pipe.sv",
    "rtl/pfc_scoreboard.sv",
    "rtl/pfc_pipeline.sv",
    "rtl/pfc_bank_channel.sv",
    "rtl/pfc_fill_writer.sv",
    "rtl/pfc_read_xbar.sv",
    "rtl/pfc_frame_store.sv",
    "rtl/pfc_async_fifo.sv",
    "rtl/pfc_prefetch_queue.sv",
    "rtl/pfc_fill_request.sv",
    "rtl/pfc_tracker.sv",
    "rtl/pfc_fill_engine.sv",
    "rtl/pfc_axi_master.sv",
    "rtl/pfc_reset_handshake.sv",
    "rtl/pfc_fill.sv",
    "rtl/pfc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_mem",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfc_tb",
    "files": [
      "tb/pfc_tb_axi_slave.sv",
      "tb/pfc_tb_port.sv",
      "tb/pfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=latency",
      "+test=merge",
      "+test=arrival",
      "+test=fence",
      "+test=prefetch",
      "+test=reset_core",
      "+test=reset_mem",
      "+test=reset_both",
      "+test=axi_error",
      "+test=coverage +trackers=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pfc_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "sim/macros/fakeram_256x128.v"
    },
    {
      "name": "fakeregfile_32x46",
      "model": "sim/macros/fakeregfile_32x46.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "sim/macros/fakeregfile_64x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accesses_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
