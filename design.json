{
  "top": "rebinner",
  "files": [
    "rtl/bank_arbiter.v",
    "rtl/clock_gate.v",
    "rtl/geometry_regs.v",
    "rtl/held_words.v",
    "rtl/lane.v",
    "rtl/lane_address.v",
    "rtl/lane_view.v",
    "rtl/linear_step.v",
    "rtl/offset_generator.v",
    "rtl/output_queue.v",
    "rtl/ray_queue.v",
    "rtl/read_crossbar.v",
    "rtl/rebinner.v",
    "rtl/reset_tree.v",
    "rtl/ring_bank.v",
    "rtl/ring_slot.v",
    "rtl/ring_writer.v",
    "rtl/stream_in.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rebinner_tb",
    "files": [
      "tb/rebinner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_rate",
      "+test=tready_drop",
      "+test=high_water",
      "+test=remainders",
      "+test=two_bands",
      "+test=edges",
      "+test=reset",
      "+test=parity",
      "+test=out_of_step",
      "+test=ring_limit",
      "+test=band_rate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rebinner_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_view",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
