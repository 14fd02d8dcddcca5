{
  "top": "rsp_top",
  "files": [
    "rtl/rsp_pkg.sv",
    "rtl/rsp_ack_gen.sv",
    "rtl/rsp_async_fifo.sv",
    "rtl/rsp_atomic.sv",
    "rtl/rsp_clock_gate.sv",
    "rtl/rsp_ctx_pipe.sv",
    "rtl/rsp_dispatch.sv",
    "rtl/rsp_egress.sv",
    "rtl/rsp_icrc.sv",
    "rtl/rsp_occ.sv",
    "rtl/rsp_pkt_counters.sv",
    "rtl/rsp_pkt_settings.sv",
    "rtl/rsp_read_engine.sv",
    "rtl/rsp_regs.sv",
    "rtl/rsp_reset_control.sv",
    "rtl/rsp_reset_sync.sv",
    "rtl/rsp_rx_align.sv",
    "rtl/rsp_rx_decode.sv",
    "rtl/rsp_sram_256x64.sv",
    "rtl/rsp_sync.sv",
    "rtl/rsp_top.sv",
    "rtl/rsp_tx_arb.sv",
    "rtl/rsp_tx_build.sv",
    "models/fakeram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pkt_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pkt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsp_tb",
    "files": [
      "tb/rsp_ref_model.sv",
      "tb/rsp_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=reads",
      "+test=writes",
      "+test=atomics",
      "+test=sequence",
      "+test=drops",
      "+test=backpressure +seed=1",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_pkt",
      "+test=reset_both",
      "+test=pipeline"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rsp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
