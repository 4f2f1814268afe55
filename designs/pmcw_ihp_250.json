{
  "top": "pmcw_top",
  "files": [
    "build/eco1/rtl/ihp/pmcw_clock_gate.sv",
    "build/eco1/rtl/pmcw_sync.sv",
    "build/eco1/rtl/pmcw_ahb_regs.sv",
    "build/eco1/rtl/pmcw_cfg_cdc.sv",
    "build/eco1/rtl/pmcw_frame_ctrl.sv",
    "build/eco1/rtl/pmcw_codegen.sv",
    "build/eco1/rtl/pmcw_chip_history.sv",
    "build/eco1/rtl/pmcw_sample_pipe.sv",
    "build/eco1/rtl/pmcw_correlator.sv",
    "build/eco1/rtl/pmcw_corr_band.sv",
    "build/eco1/rtl/pmcw_readout.sv",
    "build/eco1/rtl/pmcw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "pmcw_tb",
    "files": [
      "build/eco1/tb/pmcw_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +period_ns=4 +hclk_ns=20 +case_dir=build/eco1/tests/cases",
      "+test=echo +period_ns=4 +hclk_ns=20 +case_dir=build/eco1/tests/cases",
      "+test=lengths +period_ns=4 +hclk_ns=20 +case_dir=build/eco1/tests/cases",
      "+test=frames +period_ns=4 +hclk_ns=20 +case_dir=build/eco1/tests/cases",
      "+test=disable +period_ns=4 +hclk_ns=20 +case_dir=build/eco1/tests/cases",
      "+test=commit +period_ns=4 +hclk_ns=20 +case_dir=build/eco1/tests/cases",
      "+test=ahb +period_ns=4 +hclk_ns=20 +case_dir=build/eco1/tests/cases",
      "+test=resets +period_ns=4 +hclk_ns=20 +case_dir=build/eco1/tests/cases",
      "+test=commit_reset +period_ns=4 +hclk_ns=20 +case_dir=build/eco1/tests/cases",
      "+test=outer +period_ns=4 +hclk_ns=20 +case_dir=build/eco1/tests/cases",
      "+test=outer_long +period_ns=4 +hclk_ns=20 +case_dir=build/eco1/tests/cases",
      "+test=outer_register +period_ns=4 +hclk_ns=20 +case_dir=build/eco1/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/model/pmcw_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pmcw_ihp_250_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
