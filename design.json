{
  "top": "jxl_bsd",
  "files": [
    "rtl/jxl_bsd_pkg.sv",
    "rtl/jxl_bsd.sv",
    "rtl/jxl_bsd_accumulator.sv",
    "rtl/jxl_bsd_apb_bridge.sv",
    "rtl/jxl_bsd_clock_gate.sv",
    "rtl/jxl_bsd_coef_input.sv",
    "rtl/jxl_bsd_copy_engine.sv",
    "rtl/jxl_bsd_cost_regfile.sv",
    "rtl/jxl_bsd_drain.sv",
    "rtl/jxl_bsd_field_buffer.sv",
    "rtl/jxl_bsd_lane.sv",
    "rtl/jxl_bsd_merge.sv",
    "rtl/jxl_bsd_packer.sv",
    "rtl/jxl_bsd_registers.sv",
    "rtl/jxl_bsd_reset_sync.sv",
    "rtl/jxl_bsd_sram.sv",
    "rtl/jxl_bsd_step_fetch.sv",
    "rtl/jxl_bsd_stream_out.sv",
    "rtl/jxl_bsd_sync.sv",
    "rtl/jxl_bsd_tile_buffers.sv",
    "rtl/jxl_bsd_tile_control.sv",
    "rtl/jxl_bsd_walk.sv",
    "rtl/jxl_bsd_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "jxl_bsd_tb",
    "files": [
      "tb/jxl_bsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +verilator+error+limit+100",
      "+test=flat",
      "+test=partition",
      "+test=tables",
      "+test=idle_commit",
      "+test=saturation",
      "+test=fractions",
      "+test=errors",
      "+test=reset_clk +verilator+rand+reset+2",
      "+test=reset_apb +verilator+rand+reset+2",
      "+test=reset_min +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bsd_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/jxl_bsd_func.sdc",
      "flow/constraints/jxl_bsd_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
