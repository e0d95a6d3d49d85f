{
  "top": "oahu_mlse",
  "files": [
    "r2/rtl/mlse_acs_array.sv",
    "r2/rtl/mlse_acs_lane.sv",
    "r2/rtl/mlse_clock_buffer.sv",
    "r2/rtl/mlse_clock_gate.sv",
    "r2/rtl/mlse_coded_preamble.sv",
    "r2/rtl/mlse_context.sv",
    "r2/rtl/mlse_correlator.sv",
    "r2/rtl/mlse_derotator.sv",
    "r2/rtl/mlse_frame_buffer.sv",
    "r2/rtl/mlse_ingress.sv",
    "r2/rtl/mlse_preamble.sv",
    "r2/rtl/mlse_reg_bridge.sv",
    "r2/rtl/mlse_regs.sv",
    "r2/rtl/mlse_reset_sync.sv",
    "r2/rtl/mlse_scheduler.sv",
    "r2/rtl/mlse_soft_demap.sv",
    "r2/rtl/mlse_spare_group.sv",
    "r2/rtl/mlse_sram_256x128.sv",
    "r2/rtl/mlse_stream_enables.sv",
    "r2/rtl/mlse_survivor.sv",
    "r2/rtl/mlse_sync.sv",
    "r2/rtl/mlse_traceback.sv",
    "r2/rtl/oahu_mlse.sv"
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
      "build/r2/src/tb/oahu_mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "eco/coded/cases",
      "tests/cases/workload"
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
