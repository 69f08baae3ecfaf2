{
  "top": "rfc_top",
  "files": [
    "rtl/common/rfc_clock_gate.sv",
    "rtl/common/rfc_reset_sync.sv",
    "rtl/common/rfc_sram_256x128.sv",
    "rtl/common/rfc_sram_256x64.sv",
    "rtl/common/rfc_sync.sv",
    "rtl/bank/rfc_bank.sv",
    "rtl/bank/rfc_bank_out.sv",
    "rtl/bank/rfc_data_array.sv",
    "rtl/bank/rfc_decide.sv",
    "rtl/bank/rfc_fill_seq.sv",
    "rtl/bank/rfc_lookup_queue.sv",
    "rtl/bank/rfc_miss_table.sv",
    "rtl/bank/rfc_occupancy.sv",
    "rtl/bank/rfc_plru.sv",
    "rtl/bank/rfc_tag_array.sv",
    "rtl/bank/rfc_walker.sv",
    "rtl/xbar/rfc_bank_arbiter.sv",
    "rtl/xbar/rfc_core_port.sv",
    "rtl/xbar/rfc_rsp_arbiter.sv",
    "rtl/xbar/rfc_rsp_queue.sv",
    "rtl/xbar/rfc_xbar.sv",
    "rtl/top/rfc_ahb_regs.sv",
    "rtl/top/rfc_cfg_cdc.sv",
    "rtl/top/rfc_fill_engine.sv",
    "rtl/top/rfc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rfc_tb",
    "files": [
      "tb/rfc_ref_model.sv",
      "tb/rfc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 34,
    "plusargs": [
      "+test=workload",
      "+test=latency,reset_refuse,reset_flush,commit_phase",
      "+test=miss",
      "+test=quota,fetch_flush",
      "+test=flush",
      "+test=axi_error",
      "+test=core_reset,reset_overlap,cold_pulse,cold_status,cold_lines +seed=3 +limit_ns=400000",
      "+test=ahb_reset,commit_reset,flush_reset +seed=4",
      "+test=credit_flush,fetch_meet",
      "+test=random +seed=1",
      "+test=random_quota +seed=2",
      "+test=regs,flush_refuse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rfc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "rfc_bank",
    "rfc_xbar"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rfc_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_gbps",
    "claimed": 136.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
