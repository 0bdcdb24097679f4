{
  "top": "ulrx_top",
  "files": [
    "rtl/common/ulrx_pkg.sv",
    "rtl/common/ulrx_clock_gate.sv",
    "rtl/common/ulrx_sync.sv",
    "rtl/common/ulrx_reset_sync.sv",
    "rtl/common/ulrx_sram_256x128.sv",
    "rtl/common/ulrx_sram_64x28.sv",
    "rtl/common/ulrx_regfile_128x64.sv",
    "rtl/lane/lane_context.sv",
    "rtl/lane/lane_delimiter.sv",
    "rtl/lane/lane_fcs.sv",
    "rtl/lane/lane_header.sv",
    "rtl/lane/lane_ingress.sv",
    "rtl/lane/lane_link.sv",
    "rtl/lane/lane_pack.sv",
    "rtl/lane/lane_registers.sv",
    "rtl/lane/lane_staging.sv",
    "rtl/lane/ulrx_lane.sv",
    "rtl/merge/merge_arbiter.sv",
    "rtl/merge/merge_blockack.sv",
    "rtl/merge/merge_bsr.sv",
    "rtl/merge/merge_desc.sv",
    "rtl/merge/merge_landing.sv",
    "rtl/merge/merge_output_buffer.sv",
    "rtl/merge/merge_page.sv",
    "rtl/merge/merge_registers.sv",
    "rtl/merge/ulrx_merge.sv",
    "rtl/top/ulrx_dispatch_order.sv",
    "rtl/top/ulrx_dispatch_queue.sv",
    "rtl/top/ulrx_dispatch_table.sv",
    "rtl/top/ulrx_dispatch_xbar.sv",
    "rtl/top/ulrx_phy_ingress.sv",
    "rtl/top/ulrx_reg_block.sv",
    "rtl/top/ulrx_reset_pipeline.sv",
    "rtl/top/ulrx_ring_node.sv",
    "rtl/top/ulrx_top.sv",
    "rtl/top/ulrx_txrd_station.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulrx_tb",
    "files": [
      "tb/ulrx_tb_pkg.sv",
      "tb/ulrx_tb.sv"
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
      "+test=interleave",
      "+test=truncated",
      "+test=blockack",
      "+test=bsr",
      "+test=backpressure",
      "+test=pages",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=burst",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ulrx_model.py",
  "macros": [
    "ulrx_lane",
    "ulrx_merge",
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ulrx_top/setup.tcl",
    "sdc": [
      "constraints/ulrx_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
