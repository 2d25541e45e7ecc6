{
  "top": "bpc_cluster",
  "files": [
    "rtl/bpc_pkg.sv",
    "rtl/bpc_sync.sv",
    "rtl/bpc_clock_gate.sv",
    "rtl/bpc_clock_mux.sv",
    "rtl/bpc_clamp.sv",
    "rtl/bpc_operand_xbar.sv",
    "rtl/bpc_bank.sv",
    "rtl/bpc_slot.sv",
    "rtl/bpc_import.sv",
    "rtl/bpc_tile.sv",
    "rtl/bpc_imem.sv",
    "rtl/bpc_sequencer.sv",
    "rtl/bpc_exchange.sv",
    "rtl/bpc_prog_write.sv",
    "rtl/bpc_cluster_ctrl.sv",
    "rtl/bpc_ring_node.sv",
    "rtl/bpc_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bpc_cluster_tb",
    "files": [
      "tb/bpc_model_pkg.sv",
      "tb/bpc_tb_if.sv",
      "tb/bpc_tb_pkg.sv",
      "tb/bpc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=reload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_transfer",
      "+test=power",
      "+test=collisions",
      "+test=ring",
      "+test=run_control",
      "+test=link_held"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bpc_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "bpc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bpc_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_evals_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}