{
  "top": "obt_top16",
  "files": [
    "rtl/obt_pkg.sv",
    "rtl/obt_clock_gate.sv",
    "rtl/obt_check_enable.sv",
    "rtl/obt_fp32_normalize.sv",
    "rtl/obt_fp32_sub.sv",
    "rtl/obt_round16.sv",
    "rtl/obt_rotate_row.sv",
    "rtl/obt_reciprocal.sv",
    "rtl/obt_front.sv",
    "rtl/obt_plane_sub.sv",
    "rtl/obt_slab_mul.sv",
    "rtl/obt_rd32.sv",
    "rtl/obt_interval.sv",
    "rtl/obt_slab.sv",
    "rtl/obt_sorter.sv",
    "rtl/obt_node_buffer.sv",
    "rtl/obt_ray_store.sv",
    "rtl/obt_start_queue.sv",
    "rtl/obt_result_queue.sv",
    "rtl/obt_tile.sv",
    "rtl/obt_skid2.sv",
    "rtl/obt_node_intake.sv",
    "rtl/obt_dispatch.sv",
    "rtl/obt_ray_port.sv",
    "rtl/obt_config.sv",
    "rtl/obt_responder.sv",
    "rtl/obt_merge_node.sv",
    "rtl/obt_result_merge.sv",
    "rtl/obt_reset.sv",
    "rtl/obt_top.sv",
    "rtl/obt_top16.sv"
  ],
  "inc": [],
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
  "spec": "doc/plan.rst",
  "model": "tb/obt_model_pkg.sv",
  "macros": [
    "obt_tile"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_node_tests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "obt_tb16",
    "files": [
      "tb/obt_model_pkg.sv",
      "tb/obt_bench_pkg.sv",
      "tb/obt_bench.sv",
      "tb/obt_tb16.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/known_answer.txt",
      "tests/cases/model_vectors.hex",
      "tests/cases/edge_vectors.hex",
      "tests/cases/tile_vectors/tile_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=backpressure",
      "+test=config",
      "+test=reserved",
      "+test=pairing",
      "+test=back_to_back",
      "+test=known",
      "+test=edges",
      "+test=reset +seed=3",
      "+test=random +seed=7"
    ]
  },
  "flow": {
    "config": "flow/top16/config.mk",
    "sdc": [
      "constraints/obt_top.sdc"
    ]
  }
}
