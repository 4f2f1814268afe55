{
  "top": "pmcw_top",
  "files": [
    "rtl/ihp/pmcw_clock_gate.sv",
    "rtl/pmcw_sync.sv",
    "rtl/pmcw_ahb_regs.sv",
    "rtl/pmcw_cfg_cdc.sv",
    "rtl/pmcw_frame_ctrl.sv",
    "rtl/pmcw_codegen.sv",
    "rtl/pmcw_chip_history.sv",
    "rtl/pmcw_sample_pipe.sv",
    "rtl/pmcw_correlator.sv",
    "rtl/pmcw_corr_band.sv",
    "rtl/pmcw_readout.sv",
    "rtl/pmcw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.024,
      "target_ns": 6.024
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
      "tb/pmcw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +hclk_ns=20",
      "+test=echo +hclk_ns=20",
      "+test=lengths +hclk_ns=20",
      "+test=frames +hclk_ns=20",
      "+test=disable +hclk_ns=20",
      "+test=commit +hclk_ns=20",
      "+test=ahb +hclk_ns=20",
      "+test=resets +hclk_ns=20",
      "+test=commit_reset +hclk_ns=20"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pmcw_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pmcw_ihp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
