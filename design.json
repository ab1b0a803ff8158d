{
  "top": "azulite_hle",
  "files": [
    "rtl/hle_pkg.sv",
    "rtl/azulite_hle.sv",
    "rtl/hle_async_fifo.sv",
    "rtl/hle_bank.sv",
    "rtl/hle_clock_gate.sv",
    "rtl/hle_core.sv",
    "rtl/hle_counters.sv",
    "rtl/hle_dispatch.sv",
    "rtl/hle_free_list.sv",
    "rtl/hle_front_end.sv",
    "rtl/hle_init_seq.sv",
    "rtl/hle_memory_clock_gate.sv",
    "rtl/hle_node_alloc.sv",
    "rtl/hle_node_xbar.sv",
    "rtl/hle_pkt_if.sv",
    "rtl/hle_reorder_buffer.sv",
    "rtl/hle_reset_ctrl.sv",
    "rtl/hle_reset_sync.sv",
    "rtl/hle_rr_arbiter.sv",
    "rtl/hle_sram_free.sv",
    "rtl/hle_sram_key.sv",
    "rtl/hle_sram_result.sv",
    "rtl/hle_sync.sv",
    "rtl/hle_update_bus.sv",
    "rtl/hle_walker.sv",
    "rtl/hle_walker_pool.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_pkt",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pkt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hle_tb",
    "files": [
      "model/hle_ref_model.sv",
      "tb/hle_tb_pkg.sv",
      "tb/hle_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_pkt",
      "+test=reset_phase",
      "+test=fill_full",
      "+test=churn",
      "+test=collide",
      "+test=cfg",
      "+test=chains",
      "+test=backpressure",
      "+test=misc",
      "+test=lock"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/hle_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/azulite_hle.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_mlps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
