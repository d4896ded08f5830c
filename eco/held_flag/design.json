{
  "top": "furling_acq",
  "files": [
    "build/eco/held_flag/src/rtl/common/sync_bit.sv",
    "build/eco/held_flag/src/rtl/common/sync_reset.sv",
    "build/eco/held_flag/src/rtl/common/clock_mux.sv",
    "build/eco/held_flag/src/rtl/common/clock_gate.sv",
    "build/eco/held_flag/src/rtl/common/sram_1r1w_64x64.sv",
    "build/eco/held_flag/src/rtl/common/sram_1p_256x64.sv",
    "build/eco/held_flag/src/rtl/partition/acq_input.sv",
    "build/eco/held_flag/src/rtl/partition/acq_delay_line.sv",
    "build/eco/held_flag/src/rtl/partition/acq_correlator.sv",
    "build/eco/held_flag/src/rtl/partition/acq_product_history.sv",
    "build/eco/held_flag/src/rtl/partition/acq_running_sum.sv",
    "build/eco/held_flag/src/rtl/partition/acq_metric.sv",
    "build/eco/held_flag/src/rtl/partition/acq_peak.sv",
    "build/eco/held_flag/src/rtl/partition/acq_refine.sv",
    "build/eco/held_flag/src/rtl/partition/acq_report.sv",
    "build/eco/held_flag/src/rtl/partition/acq_subcarrier.sv",
    "build/eco/held_flag/src/rtl/spine/spine_fadd.sv",
    "build/eco/held_flag/src/rtl/spine/spine_fmul.sv",
    "build/eco/held_flag/src/rtl/spine/spine_fdiv.sv",
    "build/eco/held_flag/src/rtl/spine/spine_itof.sv",
    "build/eco/held_flag/src/rtl/spine/spine_ftoi.sv",
    "build/eco/held_flag/src/rtl/spine/spine_sequencer.sv",
    "build/eco/held_flag/src/rtl/spine/spine_fit.sv",
    "build/eco/held_flag/src/rtl/spine/spine_capture.sv",
    "build/eco/held_flag/src/rtl/spine/spine_output.sv",
    "build/eco/held_flag/src/rtl/spine/spine_regs.sv",
    "build/eco/held_flag/src/rtl/spine/spine_clock.sv",
    "build/eco/held_flag/src/rtl/spine/acq_spine.sv",
    "build/eco/held_flag/src/rtl/top/deskew_pll.sv",
    "build/eco/held_flag/src/rtl/top/acq_report_stage.sv",
    "build/eco/held_flag/src/rtl/top/furling_acq.sv"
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
      "build/eco/held_flag/src/tb/furling_acq_tb.sv"
    ],
    "inc": [
      "build/eco/held_flag/src"
    ],
    "data": [
      "build/eco/held_flag/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/held_flag/src/tests/cases",
      "+test=reset_core +cases=build/eco/held_flag/src/tests/cases",
      "+test=reset_reg +cases=build/eco/held_flag/src/tests/cases",
      "+test=reset_sweep +cases=build/eco/held_flag/src/tests/cases",
      "+test=gaps +cases=build/eco/held_flag/src/tests/cases",
      "+test=registers +cases=build/eco/held_flag/src/tests/cases",
      "+test=markers +cases=build/eco/held_flag/src/tests/cases",
      "+test=late +cases=build/eco/held_flag/src/tests/cases",
      "+test=levels +cases=build/eco/held_flag/src/tests/cases",
      "+test=single +cases=build/eco/held_flag/src/tests/cases",
      "+test=edges +cases=build/eco/held_flag/src/tests/cases",
      "+test=diagonal +cases=build/eco/held_flag/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/held_flag/src/model/system.py",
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
      "constraints/furling_acq_func.sdc"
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
