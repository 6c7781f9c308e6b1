{
  "top": "fafnir_tile",
  "files": [
    "build/eco1/src/rtl/fafnir_pkg.sv",
    "build/eco1/src/rtl/fafnir_clock_gate.sv",
    "build/eco1/src/rtl/fafnir_fourth_power.sv",
    "build/eco1/src/rtl/fafnir_arctan.sv",
    "build/eco1/src/rtl/fafnir_unwrap.sv",
    "build/eco1/src/rtl/fafnir_coefficients.sv",
    "build/eco1/src/rtl/fafnir_derotator.sv",
    "build/eco1/src/rtl/fafnir_decoder.sv",
    "build/eco1/src/rtl/fafnir_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fafnir_cpr_tb",
    "files": [
      "build/eco1/src/rtl/fafnir_sync.sv",
      "build/eco1/src/rtl/fafnir_reset_sync.sv",
      "build/eco1/src/rtl/fafnir_quadrant_track.sv",
      "build/eco1/src/rtl/fafnir_slip_counters.sv",
      "build/eco1/src/rtl/fafnir_control.sv",
      "build/eco1/src/rtl/fafnir_cpr.sv",
      "build/eco1/src/tb/fafnir_cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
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
  "model": "build/eco1/src/model/fafnir_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fafnir_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
