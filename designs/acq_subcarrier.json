{
  "top": "acq_subcarrier",
  "files": [
    "rtl/common/sync_reset.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_1r1w_64x64.sv",
    "rtl/common/sram_1p_256x64.sv",
    "rtl/partition/acq_input.sv",
    "rtl/partition/acq_delay_line.sv",
    "rtl/partition/acq_correlator.sv",
    "rtl/partition/acq_product_history.sv",
    "rtl/partition/acq_running_sum.sv",
    "rtl/partition/acq_metric.sv",
    "rtl/partition/acq_peak.sv",
    "rtl/partition/acq_refine.sv",
    "rtl/partition/acq_report.sv",
    "rtl/partition/acq_subcarrier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "acq_subcarrier_tb",
    "files": [
      "tb/acq_subcarrier_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=continuous",
      "+test=gaps",
      "+test=reset",
      "+test=markers",
      "+test=window",
      "+test=edges",
      "+test=weak",
      "+test=constant",
      "+test=zero"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/partition.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.mk",
    "sdc": [
      "constraints/fast/acq_subcarrier_func.sdc"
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
