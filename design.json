{
  "top": "vistula_cdr",
  "files": [
    "rtl/cdr_pkg.sv",
    "rtl/cdr_sync.sv",
    "rtl/cdr_reset_sync.sv",
    "rtl/cdr_clock_gate.sv",
    "rtl/cdr_clock_mux.sv",
    "rtl/cdr_clock_delay.sv",
    "rtl/cdr_hist_ram.sv",
    "rtl/cdr_clocks.sv",
    "rtl/cdr_resets.sv",
    "rtl/cdr_input.sv",
    "rtl/cdr_advance.sv",
    "rtl/cdr_apb.sv",
    "rtl/cdr_config_sync.sv",
    "rtl/cdr_phase.sv",
    "rtl/cdr_interp.sv",
    "rtl/cdr_divider.sv",
    "rtl/cdr_slicer.sv",
    "rtl/cdr_classify.sv",
    "rtl/cdr_phase_detect.sv",
    "rtl/cdr_loop.sv",
    "rtl/cdr_adapt.sv",
    "rtl/cdr_core.sv",
    "rtl/cdr_bin.sv",
    "rtl/cdr_hist_bank.sv",
    "rtl/cdr_edge_out.sv",
    "rtl/vistula_cdr.sv"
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
      "tb/vistula_cdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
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
      "+test=misc",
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
