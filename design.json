{
  "top": "ubr",
  "files": [
    "rtl/ubr_clock_gate.sv",
    "rtl/ubr_reset.sv",
    "rtl/ubr_sram_staging.sv",
    "rtl/ubr_sram_table.sv",
    "rtl/ubr_ingress.sv",
    "rtl/ubr_preamble.sv",
    "rtl/ubr_staging.sv",
    "rtl/ubr_modem_table.sv",
    "rtl/ubr_context.sv",
    "rtl/ubr_sine_table.sv",
    "rtl/ubr_fetch.sv",
    "rtl/ubr_farrow.sv",
    "rtl/ubr_equalizer.sv",
    "rtl/ubr_gain.sv",
    "rtl/ubr_carrier.sv",
    "rtl/ubr_timing_loop.sv",
    "rtl/ubr_egress.sv",
    "rtl/ubr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ubr_tb",
    "files": [
      "tb/ubr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate655",
      "+test=stall",
      "+test=stall +seed=2",
      "+test=reset +then=reset_one_edge,reset_frozen",
      "+test=config +power_up_edges=1",
      "+test=entry",
      "+test=errors",
      "+test=offsets",
      "+test=acquisition",
      "+test=modulations",
      "+test=seven +then=compare"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ubr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ubr_func.sdc",
      "constraints/ubr_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Study on a New Carrier Recovery Algorithm for Coherent Burst-mode Communication Systems",
      "DPLL implementation in carrier acquisition and tracking for burst DS-CDMA receivers"
    ]
  }
}
