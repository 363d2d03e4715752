{
  "top": "prs_engine",
  "files": [
    "rtl/eng_pkg.sv",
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
    "rtl/prs_engine.sv"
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
    "sync": true
  },
  "bench": {
    "top": "prs_engine_tb",
    "files": [
      "sim/fakeram7_64x256.sv",
      "sim/fakeram_256x64.sv",
      "model/prs_model_pkg.sv",
      "tb/prs_engine_tb_pkg.sv",
      "tb/prs_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=egress +seed=2",
      "+test=config +seed=3",
      "+test=conflict +seed=4",
      "+test=errors +seed=5",
      "+test=reset +seed=6",
      "+test=random +seed=7",
      "+test=random +seed=8 +order=any",
      "+test=random +seed=9",
      "+test=fence +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prs_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prs_engine/setup.tcl",
    "sdc": [
      "constraints/prs_engine_func.sdc"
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