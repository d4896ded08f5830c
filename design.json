{
  "top": "furling_acq",
  "files": [
    "rtl/common/sync_bit.sv",
    "rtl/common/sync_reset.sv",
    "rtl/common/clock_mux.sv",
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
    "rtl/partition/acq_subcarrier.sv",
    "rtl/spine/spine_fadd.sv",
    "rtl/spine/spine_fmul.sv",
    "rtl/spine/spine_fdiv.sv",
    "rtl/spine/spine_itof.sv",
    "rtl/spine/spine_ftoi.sv",
    "rtl/spine/spine_sequencer.sv",
    "rtl/spine/spine_fit.sv",
    "rtl/spine/spine_capture.sv",
    "rtl/spine/spine_output.sv",
    "rtl/spine/spine_regs.sv",
    "rtl/spine/spine_clock.sv",
    "rtl/spine/acq_spine.sv",
    "rtl/top/deskew_pll.sv",
    "rtl/top/acq_report_stage.sv",
    "rtl/top/furling_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "furling_acq_tb",
    "files": [
      "tb/furling_acq_tb.sv"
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
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_sweep",
      "+test=gaps",
      "+test=registers",
      "+test=markers",
      "+test=late",
      "+test=levels",
      "+test=single",
      "+test=edges",
      "+test=diagonal"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/system.py",
  "macros": [
    "acq_subcarrier",
    "deskew_pll",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/fast/furling_acq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_acquisition_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Holoso: a simple Python-to-Verilog synthesizer for numeric kernels, control systems, and DSP (project description)"
    ]
  }
}
