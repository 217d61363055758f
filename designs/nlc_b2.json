{
  "top": "nlc",
  "files": [
    "rtl/nlc_pkg.sv",
    "rtl/nlc_icg.sv",
    "rtl/nlc_clock_or.sv",
    "rtl/nlc_sync.sv",
    "rtl/nlc_reset_sync.sv",
    "rtl/nlc_occ.sv",
    "rtl/nlc_test_clock_mux.sv",
    "rtl/nlc_sram_256x32.sv",
    "rtl/nlc_sram_256x128.sv",
    "rtl/nlc_bus_pipe.sv",
    "rtl/nlc_cdc_handshake.sv",
    "rtl/nlc_ahb_regs.sv",
    "rtl/nlc_ingress.sv",
    "rtl/nlc_delay_line.sv",
    "rtl/nlc_fir.sv",
    "rtl/nlc_segment_eval.sv",
    "rtl/nlc_coef_bank.sv",
    "rtl/nlc_correct.sv",
    "rtl/nlc_capture.sv",
    "rtl/nlc_adapt.sv",
    "rtl/nlc_branch.sv",
    "rtl/nlc_cal_store.sv",
    "rtl/nlc_sequencer.sv",
    "rtl/nlc_smp_regs.sv",
    "rtl/nlc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "clk_acq",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_shift",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_acq_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "defines": {
    "NLC_BRANCHES": 2
  },
  "bench": {
    "top": "nlc_tb",
    "files": [
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/nlc_tb_pkg.sv",
      "tb/nlc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=capture_gaps",
      "+test=adapt",
      "+test=swap_window",
      "+test=limits",
      "+test=cal",
      "+test=resets",
      "+test=ahb",
      "+test=occ",
      "+test=cancel",
      "+test=scan_keep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/nlc_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "nlc_branch"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nlc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}