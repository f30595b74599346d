{
  "top": "gumiho_ann",
  "files": [
    "build/eco_index/tree/rtl/gumiho_sram_256x64.sv",
    "build/eco_index/tree/rtl/gumiho_clock_gate.sv",
    "build/eco_index/tree/rtl/gumiho_synchronizer.sv",
    "build/eco_index/tree/rtl/gumiho_reset_synchronizer.sv",
    "build/eco_index/tree/rtl/gumiho_branch_heap.sv",
    "build/eco_index/tree/rtl/gumiho_bucket_table.sv",
    "build/eco_index/tree/rtl/gumiho_centroid_store.sv",
    "build/eco_index/tree/rtl/gumiho_distance_lane.sv",
    "build/eco_index/tree/rtl/gumiho_kbest_list.sv",
    "build/eco_index/tree/rtl/gumiho_leaf_fetch.sv",
    "build/eco_index/tree/rtl/gumiho_query_buffer.sv",
    "build/eco_index/tree/rtl/gumiho_register_bridge.sv",
    "build/eco_index/tree/rtl/gumiho_registers.sv",
    "build/eco_index/tree/rtl/gumiho_result_stream.sv",
    "build/eco_index/tree/rtl/gumiho_tree_walker.sv",
    "build/eco_index/tree/rtl/gumiho_ann.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "gumiho_ann_tb",
    "files": [
      "build/eco_index/tree/tb/gumiho_ann_tb_pkg.sv",
      "build/eco_index/tree/tb/gumiho_ann_tb_fabric.sv",
      "build/eco_index/tree/tb/gumiho_ann_tb_query_source.sv",
      "build/eco_index/tree/tb/gumiho_ann_tb_result_sink.sv",
      "build/eco_index/tree/tb/gumiho_ann_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_index/tree/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=load",
      "+test=walk +case=backtrack",
      "+test=walk +case=budgets",
      "+test=walk +case=buckets",
      "+test=walk +case=ties",
      "+test=errors",
      "+test=stress +seed=1",
      "+test=core_reset +seed=2",
      "+test=cfg_reset +seed=3",
      "+test=both_resets +seed=4",
      "+test=control"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_index/tree/model/gumiho_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gumiho_ann.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_query",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
