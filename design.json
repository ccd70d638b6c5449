{
  "top": "aragats_sdm",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/tie_cell.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/cfg_sync.sv",
    "rtl/apb_regs.sv",
    "rtl/tone_ingest.sv",
    "rtl/weight_store.sv",
    "rtl/weight_apply.sv",
    "rtl/prior_table.sv",
    "rtl/demap_lane.sv",
    "rtl/llr_output.sv",
    "rtl/aragats_sdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aragats_sdm_tb",
    "files": [
      "tb/aragats_sdm_tb_pkg.sv",
      "tb/aragats_sdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=vectors",
      "+test=limits +seed=3",
      "+test=handworked",
      "+test=backlog +seed=4",
      "+test=backpressure +seed=5",
      "+test=swap +seed=6",
      "+test=apb +seed=7",
      "+test=reset_clk +seed=8",
      "+test=reset_apb +seed=10",
      "+test=reset_held +seed=11",
      "+test=incomplete +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aragats_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tone",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
