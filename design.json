{
  "top": "sfb",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "sfb_tb",
    "files": [
      "tb/sfb_tb_pkg.sv",
      "tb/sfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/coefficients",
      "tests/cases/golden"
    ],
    "plusargs": [
      "+test=peak",
      "+test=latency",
      "+test=full_load",
      "+verilator+rand+reset+2 +verilator+seed+6 +test=frames",
      "+test=swap",
      "+test=input_errors",
      "+verilator+rand+reset+2 +verilator+seed+4 +test=stop",
      "+verilator+rand+reset+2 +verilator+seed+1 +test=registers",
      "+test=resets +cold_start",
      "+verilator+rand+reset+2 +verilator+seed+3 +test=reset_traffic",
      "+verilator+rand+reset+2 +verilator+seed+2 +test=mbist",
      "+verilator+rand+reset+2 +verilator+seed+5 +test=mbist_traffic"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sfb_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
