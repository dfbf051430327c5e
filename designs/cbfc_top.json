{
  "top": "cbfc_top",
  "files": [
    "rtl/cbfc_pkg.sv",
    "rtl/cbfc_clock_gate.sv",
    "rtl/cbfc_lg_*.sv",
    "rtl/cbfc_regfile_64x64.sv",
    "rtl/cbfc_link_group.sv",
    "rtl/cbfc_top_*.sv",
    "rtl/cbfc_sram_256x64.sv",
    "rtl/cbfc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cbfc_tb",
    "files": [
      "model/cbfc_ref_model.sv",
      "tb/cbfc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +then=loaded",
      "+test=core_reset +then=short_reset",
      "+test=axi_reset +then=axi_withdraw",
      "+test=loss",
      "+test=stale",
      "+test=limits",
      "+test=order +then=restart_number",
      "+test=restart +then=rx_reset",
      "+test=stats",
      "+test=cellbus",
      "+test=latency +then=idle_credit",
      "+test=pairs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cbfc_ref_model.sv",
  "macros": [
    {
      "name": "cbfc_link_group"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "tb/models/fakeregfile_64x64.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.v"
    }
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_gcells_per_s",
    "claimed": 3.6
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
