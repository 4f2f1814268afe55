{
  "top": "pmcw_top",
  "files": [
    "build/fix/rtl/asap7/pmcw_clock_gate.sv",
    "build/fix/rtl/pmcw_sync.sv",
    "build/fix/rtl/pmcw_ahb_regs.sv",
    "build/fix/rtl/pmcw_cfg_cdc.sv",
    "build/fix/rtl/pmcw_frame_ctrl.sv",
    "build/fix/rtl/pmcw_codegen.sv",
    "build/fix/rtl/pmcw_chip_history.sv",
    "build/fix/rtl/pmcw_sample_pipe.sv",
    "build/fix/rtl/pmcw_correlator.sv",
    "build/fix/rtl/pmcw_corr_band.sv",
    "build/fix/rtl/pmcw_readout.sv",
    "build/fix/rtl/pmcw_top.sv"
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
      "build/fix/tb/pmcw_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fix/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +hclk_ns=4 +case_dir=build/fix/tests/cases",
      "+test=echo +hclk_ns=4 +case_dir=build/fix/tests/cases",
      "+test=lengths +hclk_ns=4 +case_dir=build/fix/tests/cases",
      "+test=frames +hclk_ns=4 +case_dir=build/fix/tests/cases",
      "+test=disable +hclk_ns=4 +case_dir=build/fix/tests/cases",
      "+test=commit +hclk_ns=4 +case_dir=build/fix/tests/cases",
      "+test=ahb +hclk_ns=4 +case_dir=build/fix/tests/cases",
      "+test=resets +hclk_ns=4 +case_dir=build/fix/tests/cases",
      "+test=commit_reset +hclk_ns=4 +case_dir=build/fix/tests/cases"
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
