{
  "top": "omuran_prs",
  "files": [
    "rtl/eng_pkg.sv",
    "rtl/prs_pkg.sv",
    "rtl/eng_bank_arb.sv",
    "rtl/eng_banks.sv",
    "rtl/eng_barrel.sv",
    "rtl/eng_cfg.sv",
    "rtl/eng_egress.sv",
    "rtl/eng_extract.sv",
    "rtl/eng_hdr_store.sv",
    "rtl/eng_landing.sv",
    "rtl/eng_match.sv",
    "rtl/eng_place.sv",
    "rtl/eng_rotator.sv",
    "rtl/eng_thread.sv",
    "rtl/prs_sram_64x256.sv",
    "rtl/prs_sram_256x64.sv",
    "rtl/prs_icg.sv",
    "rtl/prs_engine.sv",
    "rtl/prs_sync.sv",
    "rtl/prs_reset.sv",
    "rtl/prs_ingress.sv",
    "rtl/prs_dispatch.sv",
    "rtl/prs_spine_col.sv",
    "rtl/prs_reorder.sv",
    "rtl/prs_cfg.sv",
    "rtl/prs_egress.sv",
    "rtl/omuran_prs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "omuran_prs_tb",
    "files": [
      "sim/fakeram7_64x256.sv",
      "sim/fakeram_256x64.sv",
      "model/prs_model_pkg.sv",
      "tb/omuran_prs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=config +seed=3",
      "+test=conflict +seed=4",
      "+test=stalls +seed=5",
      "+test=reset +seed=6",
      "+test=order +seed=7",
      "+test=errors +seed=8",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=writes +seed=13 +write_reset_edge=4",
      "+test=mix +seed=14"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prs_model_pkg.sv",
  "macros": [
    "prs_engine",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/omuran_prs/setup.tcl",
    "sdc": [
      "constraints/omuran_prs_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}