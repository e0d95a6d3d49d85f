{
  "top": "oahu_mlse",
  "files": [
    "rtl/mlse_acs_array.sv",
    "rtl/mlse_acs_lane.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_context.sv",
    "rtl/mlse_correlator.sv",
    "rtl/mlse_derotator.sv",
    "rtl/mlse_frame_buffer.sv",
    "rtl/mlse_ingress.sv",
    "rtl/mlse_reg_bridge.sv",
    "rtl/mlse_regs.sv",
    "rtl/mlse_reset_sync.sv",
    "rtl/mlse_scheduler.sv",
    "rtl/mlse_soft_demap.sv",
    "rtl/mlse_sram_256x128.sv",
    "rtl/mlse_survivor.sv",
    "rtl/mlse_sync.sv",
    "rtl/mlse_traceback.sv",
    "rtl/oahu_mlse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oahu_mlse_tb",
    "files": [
      "tb/oahu_mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=le1m_offset",
      "+test=coded_s8",
      "+test=coded_s2_packet",
      "+test=mode_change",
      "+test=enable",
      "+test=table_commit",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=broken",
      "+test=flush_priority",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlse_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_msym_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
