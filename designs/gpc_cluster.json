{
  "top": "gpc_cluster",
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
    "rtl/gpc_tile.sv",
    "rtl/gpc_vs_ram.sv",
    "rtl/gpc_mq_ram.sv",
    "rtl/gpc_reset_ctrl.sv",
    "rtl/gpc_ring_stop.sv",
    "rtl/gpc_link.sv",
    "rtl/gpc_reg_block.sv",
    "rtl/gpc_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gpc_cluster_tb",
    "files": [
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
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gpc_ref_model.sv",
  "macros": [
    "gpc_tile",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster.mk",
    "sdc": [
      "constraints/gpc_cluster.sdc"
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