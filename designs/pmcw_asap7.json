{
  "top": "pmcw_top",
  "files": [
    "rtl/asap7/pmcw_clock_gate.sv",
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
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
      "+test=workload +hclk_ns=4",
      "+test=echo +hclk_ns=4",
      "+test=lengths +hclk_ns=4",
      "+test=frames +hclk_ns=4",
      "+test=disable +hclk_ns=4",
      "+test=commit +hclk_ns=4",
      "+test=ahb +hclk_ns=4",
      "+test=resets +hclk_ns=4",
      "+test=commit_reset +hclk_ns=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pmcw_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pmcw_asap7_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
