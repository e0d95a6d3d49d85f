{
  "top": "oahu_mlse",
  "files": [
    "build/coded/src/rtl/mlse_acs_array.sv",
    "build/coded/src/rtl/mlse_acs_lane.sv",
    "build/coded/src/rtl/mlse_clock_gate.sv",
    "build/coded/src/rtl/mlse_coded_preamble.sv",
    "build/coded/src/rtl/mlse_context.sv",
    "build/coded/src/rtl/mlse_correlator.sv",
    "build/coded/src/rtl/mlse_derotator.sv",
    "build/coded/src/rtl/mlse_frame_buffer.sv",
    "build/coded/src/rtl/mlse_ingress.sv",
    "build/coded/src/rtl/mlse_preamble.sv",
    "build/coded/src/rtl/mlse_reg_bridge.sv",
    "build/coded/src/rtl/mlse_regs.sv",
    "build/coded/src/rtl/mlse_reset_sync.sv",
    "build/coded/src/rtl/mlse_scheduler.sv",
    "build/coded/src/rtl/mlse_soft_demap.sv",
    "build/coded/src/rtl/mlse_sram_256x128.sv",
    "build/coded/src/rtl/mlse_survivor.sv",
    "build/coded/src/rtl/mlse_sync.sv",
    "build/coded/src/rtl/mlse_traceback.sv",
    "build/coded/src/rtl/oahu_mlse.sv"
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
      "build/coded/src/tb/oahu_mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "eco/coded/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=le1m_offset +cases=eco/coded/cases",
      "+test=coded_s8 +cases=eco/coded/cases",
      "+test=coded_s2_packet +cases=eco/coded/cases",
      "+test=mode_change +cases=eco/coded/cases",
      "+test=enable +cases=eco/coded/cases",
      "+test=table_commit +cases=eco/coded/cases",
      "+test=backpressure +cases=eco/coded/cases",
      "+test=core_reset +cases=eco/coded/cases",
      "+test=reg_reset +cases=eco/coded/cases",
      "+test=broken +cases=eco/coded/cases",
      "+test=flush_priority +cases=eco/coded/cases",
      "+test=workload +cases=eco/coded/cases"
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
