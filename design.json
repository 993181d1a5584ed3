{
  "top": "ostuni_dmc",
  "files": [
    "rtl/dmc_pkg.sv",
    "rtl/dmc_clock_gate.sv",
    "rtl/dmc_frame_sram.sv",
    "rtl/dmc_table_sram.sv",
    "rtl/dmc_wb_sram.sv",
    "rtl/dmc_bank_channel.sv",
    "rtl/dmc_crossbar.sv",
    "rtl/dmc_cmd_decoder.sv",
    "rtl/dmc_frame_alloc.sv",
    "rtl/dmc_fill_seq.sv",
    "rtl/dmc_wb_seq.sv",
    "rtl/dmc_rsp_format.sv",
    "rtl/ostuni_dmc.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ostuni_dmc_tb",
    "files": [
      "tb/dmc_tb_pkg.sv",
      "tb/dmc_board_memory.sv",
      "tb/dmc_ref_model.sv",
      "tb/ostuni_dmc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=random",
      "+test=latency",
      "+test=act_pairs",
      "+test=fill_conflict",
      "+test=south_order",
      "+test=drain_pressure",
      "+test=full_banks",
      "+test=config",
      "+test=reset",
      "+test=cases",
      "+test=workload",
      "+test=pipeline_edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dmc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ostuni_dmc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_column_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
