{
  "top": "itria_ce",
  "files": [
    "build/itria_ce_1_3/source/rtl/itria_pkg.sv",
    "build/itria_ce_1_3/source/rtl/itria_sync.sv",
    "build/itria_ce_1_3/source/rtl/itria_clkgate.sv",
    "build/itria_ce_1_3/source/rtl/itria_sram_128x64.sv",
    "build/itria_ce_1_3/source/rtl/itria_sram_256x64.sv",
    "build/itria_ce_1_3/source/rtl/itria_sram_256x32.sv",
    "build/itria_ce_1_3/source/rtl/itria_gold.sv",
    "build/itria_ce_1_3/source/rtl/itria_ingest.sv",
    "build/itria_ce_1_3/source/rtl/itria_edet.sv",
    "build/itria_ce_1_3/source/rtl/itria_lane.sv",
    "build/itria_ce_1_3/source/rtl/itria_solver.sv",
    "build/itria_ce_1_3/source/rtl/itria_est_reader.sv",
    "build/itria_ce_1_3/source/rtl/itria_ostage.sv",
    "build/itria_ce_1_3/source/rtl/itria_apb_bridge.sv",
    "build/itria_ce_1_3/source/rtl/itria_seq.sv",
    "build/itria_ce_1_3/source/rtl/itria_llr.sv",
    "build/itria_ce_1_3/source/rtl/itria_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7398,
      "target_ns": 0.7398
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
    "top": "itria_tb",
    "files": [
      "model/fakeram7_128x64.sv",
      "model/fakeram_256x64.sv",
      "model/fakeram7_256x32.sv",
      "model/itria_model_pkg.sv",
      "build/itria_ce_1_3/source/tb/itria_tb_pkg.sv",
      "build/itria_ce_1_3/source/tb/itria_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=schedule",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=active_sets",
      "+test=partial",
      "+test=cinit",
      "+test=peak",
      "+test=busy_writes",
      "+test=round_sat",
      "+test=thresh_tie"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/itria_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_1_3.mk",
    "sdc": [
      "constraints/itria_ce_1_3_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
