{
  "top": "ubr",
  "files": [
    "build/eco/source/rtl/ubr_clock_gate.sv",
    "build/eco/source/rtl/ubr_reset.sv",
    "build/eco/source/rtl/ubr_sram_staging.sv",
    "build/eco/source/rtl/ubr_sram_table.sv",
    "build/eco/source/rtl/ubr_ingress.sv",
    "build/eco/source/rtl/ubr_preamble.sv",
    "build/eco/source/rtl/ubr_staging.sv",
    "build/eco/source/rtl/ubr_modem_table.sv",
    "build/eco/source/rtl/ubr_context.sv",
    "build/eco/source/rtl/ubr_sine_table.sv",
    "build/eco/source/rtl/ubr_fetch.sv",
    "build/eco/source/rtl/ubr_farrow.sv",
    "build/eco/source/rtl/ubr_equalizer.sv",
    "build/eco/source/rtl/ubr_gain.sv",
    "build/eco/source/rtl/ubr_carrier.sv",
    "build/eco/source/rtl/ubr_timing_loop.sv",
    "build/eco/source/rtl/ubr_egress.sv",
    "build/eco/source/rtl/ubr.sv"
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
      "build/eco/source/tb/ubr_tb.sv"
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
