{
  "top": "dpc_cluster",
  "files": [
    "rtl/dpc_pkg.sv",
    "rtl/dpc_adder_tree.sv",
    "rtl/dpc_agu.sv",
    "rtl/dpc_align.sv",
    "rtl/dpc_bank_port.sv",
    "rtl/dpc_block_acc.sv",
    "rtl/dpc_clock_gate.sv",
    "rtl/dpc_cluster.sv",
    "rtl/dpc_cmd_rx.sv",
    "rtl/dpc_drain.sv",
    "rtl/dpc_drain_mux.sv",
    "rtl/dpc_fill.sv",
    "rtl/dpc_lane.sv",
    "rtl/dpc_mbist.sv",
    "rtl/dpc_mul_array.sv",
    "rtl/dpc_norm.sv",
    "rtl/dpc_parity_check.sv",
    "rtl/dpc_reg_cdc.sv",
    "rtl/dpc_reg_port.sv",
    "rtl/dpc_regs.sv",
    "rtl/dpc_reset_sync.sv",
    "rtl/dpc_result.sv",
    "rtl/dpc_seq.sv",
    "rtl/dpc_sram_256x32.sv",
    "rtl/dpc_sram_256x64.sv",
    "rtl/dpc_sync.sv",
    "rtl/dpc_two_rail.sv",
    "rtl/dpc_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpc_tb",
    "files": [
      "model/dpc_model_pkg.sv",
      "tb/dpc_tb_pkg.sv",
      "tb/models/fakeram.sv",
      "tb/dpc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=mixed",
      "+test=hazards",
      "+test=parity",
      "+test=regs",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=resets",
      "+test=bist",
      "+test=backpressure",
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_products_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fault-Tolerant Computing: Self-Checking Modules"
    ]
  }
}
