{
  "top": "vistula_cdr",
  "files": [
    "build/eco/src/rtl/cdr_pkg.sv",
    "build/eco/src/rtl/cdr_sync.sv",
    "build/eco/src/rtl/cdr_reset_sync.sv",
    "build/eco/src/rtl/cdr_clock_gate.sv",
    "build/eco/src/rtl/cdr_clock_mux.sv",
    "build/eco/src/rtl/cdr_clock_delay.sv",
    "build/eco/src/rtl/cdr_hist_ram.sv",
    "build/eco/src/rtl/cdr_clocks.sv",
    "build/eco/src/rtl/cdr_resets.sv",
    "build/eco/src/rtl/cdr_input.sv",
    "build/eco/src/rtl/cdr_advance.sv",
    "build/eco/src/rtl/cdr_apb.sv",
    "build/eco/src/rtl/cdr_config_sync.sv",
    "build/eco/src/rtl/cdr_phase.sv",
    "build/eco/src/rtl/cdr_interp.sv",
    "build/eco/src/rtl/cdr_divider.sv",
    "build/eco/src/rtl/cdr_slicer.sv",
    "build/eco/src/rtl/cdr_classify.sv",
    "build/eco/src/rtl/cdr_phase_detect.sv",
    "build/eco/src/rtl/cdr_loop.sv",
    "build/eco/src/rtl/cdr_adapt.sv",
    "build/eco/src/rtl/cdr_core.sv",
    "build/eco/src/rtl/cdr_bin.sv",
    "build/eco/src/rtl/cdr_hist_bank.sv",
    "build/eco/src/rtl/cdr_edge_out.sv",
    "build/eco/src/rtl/vistula_cdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "vistula_cdr_tb",
    "files": [
      "build/eco/src/tb/vistula_cdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 26,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=reset_engine +seed=2",
      "+test=reset_apb +seed=3",
      "+test=reset_both +seed=4",
      "+test=readout +seed=5",
      "+test=alt03",
      "+test=adapt",
      "+test=phase_step",
      "+test=t4_cross",
      "+test=misc +holdoff",
      "+test=commit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cdr_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ui_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeregfile_128x64"
  ]
}
