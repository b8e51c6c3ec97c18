{
  "top": "tci_top",
  "files": [
    "rtl/tci_pkg.sv",
    "rtl/tci_clock_gate.sv",
    "rtl/tci_grid_sram.sv",
    "rtl/tci_cost.sv",
    "rtl/tci_bank.sv",
    "rtl/tci_part.sv",
    "rtl/tci_scheduler.sv",
    "rtl/tci_lane.sv",
    "rtl/tci_req_xbar.sv",
    "rtl/tci_rsp_xbar.sv",
    "rtl/tci_cand_fetch.sv",
    "rtl/tci_result.sv",
    "rtl/tci_latency_monitor.sv",
    "rtl/tci_grant_counter.sv",
    "rtl/tci_engine.sv",
    "rtl/tci_cand_sram.sv",
    "rtl/tci_reset_stage.sv",
    "rtl/tci_grid_loader.sv",
    "rtl/tci_cand_buffer.sv",
    "rtl/tci_batch_ctrl.sv",
    "rtl/tci_axi_regs.sv",
    "rtl/tci_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "axi_clk",
      "period_ns": 1.875,
      "target_ns": 1.875
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tci_tb",
    "files": [
      "tb/tci_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=identical",
      "+test=grids",
      "+test=edge,pointer",
      "+test=framing",
      "+test=order,batch_grants",
      "+test=stall",
      "+test=axi",
      "+test=axi_errors",
      "+test=reset_core",
      "+test=reset_axi,axi_reset_response",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tci_model.py",
  "macros": [
    "tci_part",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tci_top/config.mk",
    "sdc": [
      "constraints/tci_top.sdc"
    ]
  },
  "goal": {
    "figure": "batch_cycles_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
