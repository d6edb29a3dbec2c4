{
  "top": "gpc_tile",
  "files": [
    "rtl/gpc_pkg.sv",
    "rtl/gpc_clock_gate.sv",
    "rtl/gpc_sync.sv",
    "rtl/gpc_rx_port.sv",
    "rtl/gpc_combine.sv",
    "rtl/gpc_mq_ctrl.sv",
    "rtl/gpc_dispatch.sv",
    "rtl/gpc_vs_port.sv",
    "rtl/gpc_msgpath.sv",
    "rtl/gpc_ctx_regfile.sv",
    "rtl/gpc_scheduler.sv",
    "rtl/gpc_decoder.sv",
    "rtl/gpc_pipeline.sv",
    "rtl/gpc_inject_queue.sv",
    "rtl/gpc_tile_regs.sv",
    "rtl/gpc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gpc_cluster_tb",
    "files": [
      "rtl/gpc_vs_ram.sv",
      "rtl/gpc_mq_ram.sv",
      "rtl/gpc_reset_ctrl.sv",
      "rtl/gpc_ring_stop.sv",
      "rtl/gpc_link.sv",
      "rtl/gpc_reg_block.sv",
      "rtl/gpc_cluster.sv",
      "model/gpc_ref_model.sv",
      "tb/gpc_asm_pkg.sv",
      "tb/gpc_ring_agent.sv",
      "tb/gpc_link_agent.sv",
      "tb/gpc_reg_agent.sv",
      "tb/gpc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=combine",
      "+test=ownership",
      "+test=ring",
      "+test=link",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_reg",
      "+test=reset_link",
      "+test=reset_all +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_random +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/spec.rst",
  "model": "model/gpc_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/gpc_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}