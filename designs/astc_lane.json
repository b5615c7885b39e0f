{
  "top": "astc_lane",
  "files": [
    "rtl/clock_gate.v",
    "rtl/lane_axis.v",
    "rtl/lane_color.v",
    "rtl/lane_csa_tree.v",
    "rtl/lane_dot.v",
    "rtl/lane_error.v",
    "rtl/lane_extremes.v",
    "rtl/lane_modes.v",
    "rtl/lane_moments.v",
    "rtl/lane_normalize.v",
    "rtl/lane_partition.v",
    "rtl/lane_products.v",
    "rtl/lane_weights.v",
    "rtl/astc_lane.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "astc_lane_tb",
    "files": [
      "tb/astc_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+part=0",
      "+part=1",
      "+part=2",
      "+part=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/astc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/astc_lane/config.mk",
    "sdc": [
      "constraints/astc_lane.func.sdc"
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
