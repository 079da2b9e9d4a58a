{
  "top": "ccp",
  "files": [
    "build/compact/src/rtl/ccp_pkg.sv",
    "build/compact/src/rtl/ccp_dct_pkg.sv",
    "build/compact/src/rtl/ccp_clock_gate.sv",
    "build/compact/src/rtl/ccp_coef_select.sv",
    "build/compact/src/rtl/ccp_column_transform.sv",
    "build/compact/src/rtl/ccp_dct_dot_product.sv",
    "build/compact/src/rtl/ccp_dct_even_product.sv",
    "build/compact/src/rtl/ccp_decide.sv",
    "build/compact/src/rtl/ccp_fit.sv",
    "build/compact/src/rtl/ccp_ingest.sv",
    "build/compact/src/rtl/ccp_lane.sv",
    "build/compact/src/rtl/ccp_register_port.sv",
    "build/compact/src/rtl/ccp_registers.sv",
    "build/compact/src/rtl/ccp_reset_sync.sv",
    "build/compact/src/rtl/ccp_row_transform.sv",
    "build/compact/src/rtl/ccp_sequencer.sv",
    "build/compact/src/rtl/ccp_sequencer_candidates.sv",
    "build/compact/src/rtl/ccp_sram.sv",
    "build/compact/src/rtl/ccp_stream_fifo.sv",
    "build/compact/src/rtl/ccp_sync.sv",
    "build/compact/src/rtl/ccp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccp_tb",
    "files": [
      "build/e1/src/tb/ccp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/e1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ctu",
      "+test=sizes +seed=3",
      "+test=extremes +seed=4",
      "+test=random +seed=5",
      "+test=registers",
      "+test=reset_clk +seed=6",
      "+test=reset_rclk +seed=7",
      "+test=reset_reg_phases +seed=8",
      "+test=stall_hold +seed=9",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/e1/src/model/ccp_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "eco/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
