{
  "top": "bpc_tile",
  "files": [
    "rtl/bpc_pkg.sv",
    "rtl/bpc_clock_gate.sv",
    "rtl/bpc_operand_xbar.sv",
    "rtl/bpc_bank.sv",
    "rtl/bpc_slot.sv",
    "rtl/bpc_import.sv",
    "rtl/bpc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "bpc_cluster_tb",
    "files": [
      "rtl/bpc_pkg.sv",
      "rtl/bpc_sync.sv",
      "rtl/bpc_clock_mux_cell.sv",
      "rtl/bpc_clamp.sv",
      "rtl/bpc_imem.sv",
      "rtl/bpc_sequencer.sv",
      "rtl/bpc_exchange.sv",
      "rtl/bpc_prog_write.sv",
      "rtl/bpc_cluster_ctrl.sv",
      "rtl/bpc_ring_node.sv",
      "rtl/bpc_cluster.sv",
      "tb/bpc_model_pkg.sv",
      "tb/bpc_tb_if.sv",
      "tb/bpc_tb_pkg.sv",
      "tb/bpc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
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
      "+test=run_control"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bpc_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bpc_tile_func.sdc"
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