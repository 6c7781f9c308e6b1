{
  "top": "fafnir_cpr",
  "files": [
    "rtl/fafnir_pkg.sv",
    "rtl/fafnir_clock_gate.sv",
    "rtl/fafnir_sync.sv",
    "rtl/fafnir_reset_sync.sv",
    "rtl/fafnir_fourth_power.sv",
    "rtl/fafnir_arctan.sv",
    "rtl/fafnir_unwrap.sv",
    "rtl/fafnir_coefficients.sv",
    "rtl/fafnir_derotator.sv",
    "rtl/fafnir_decoder.sv",
    "rtl/fafnir_tile.sv",
    "rtl/fafnir_quadrant_track.sv",
    "rtl/fafnir_slip_counters.sv",
    "rtl/fafnir_control.sv",
    "rtl/fafnir_cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fafnir_cpr_tb",
    "files": [
      "tb/fafnir_cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=extremes",
      "+test=phase_ramp",
      "+test=decision_carry",
      "+test=reset_mid",
      "+test=slips",
      "+test=random_traffic",
      "+test=saturate",
      "+test=control",
      "+test=control_traffic",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fafnir_model.py",
  "macros": ["fafnir_tile"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fafnir_cpr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
