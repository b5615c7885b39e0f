{
  "top": "astc_encoder",
  "files": [
    "rtl/astc_encoder.v",
    "rtl/out_fifo.v",
    "rtl/packer.v",
    "rtl/packer_block_mode.v",
    "rtl/packer_ise_group.v",
    "rtl/probe.v",
    "rtl/probe_seed_rank.v",
    "rtl/probe_seed_score.v",
    "rtl/probe_shortlist.v",
    "rtl/probe_statistics.v",
    "rtl/probe_writer.v",
    "rtl/reset_pipeline.v",
    "rtl/reset_sync.v",
    "rtl/rsv_port.v",
    "rtl/select.v",
    "rtl/sequencer.v",
    "rtl/spine_stage.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x32.v",
    "rtl/tile_buffer.v",
    "rtl/top_write_queue.v",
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
    "sync": false
  },
  "bench": {
    "top": "astc_encoder_tb",
    "files": [
      "tb/astc_encoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=rounds",
      "+test=burst",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=ready_high",
      "+test=backpressure",
      "+test=reset",
      "+test=malformed",
      "+test=lanes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/astc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "astc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/astc_encoder/config.mk",
    "sdc": [
      "constraints/astc_encoder.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block_6x6",
    "claimed": 140
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
