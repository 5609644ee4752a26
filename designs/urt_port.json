{
  "top": "urt_port",
  "files": [
    "rtl/urt_pkg.sv",
    "rtl/wrap/urt_icg.sv",
    "rtl/wrap/urt_reset_sync.sv",
    "rtl/wrap/urt_rf_64x64.sv",
    "rtl/wrap/urt_sram_256x128.sv",
    "rtl/wrap/urt_sram_256x64.sv",
    "rtl/wrap/urt_sync.sv",
    "rtl/context_entry.sv",
    "rtl/context_file.sv",
    "rtl/frag_buffer.sv",
    "rtl/frame_output.sv",
    "rtl/gem_histogram.sv",
    "rtl/gem_table.sv",
    "rtl/page_pool.sv",
    "rtl/port_regs.sv",
    "rtl/row_packer.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_fifo.sv",
    "rtl/tcont_stats.sv",
    "rtl/urt_port.sv",
    "rtl/xgem_delineator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "rx_clk",
      "period_ns": 2.572,
      "target_ns": 2.572
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "urt_quad_tb",
    "files": [
      "rtl/axi_slave.sv",
      "rtl/flow_sketch.sv",
      "rtl/frame_merge.sv",
      "rtl/reg_bridge.sv",
      "rtl/spine_regs.sv",
      "rtl/urt_quad.sv",
      "tb/urt_ref_pkg.sv",
      "tb/urt_quad_tb.sv"
    ],
    "instance": "dut.u_port0",
    "inc": [],
    "data": [],
    "seconds": 32,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hec",
      "+test=delineation",
      "+test=truncation_rate",
      "+test=pages",
      "+test=aging",
      "+test=telemetry",
      "+test=sketch",
      "+test=registers",
      "+test=reset_lanes",
      "+test=reset_bus",
      "+test=lane_dead,open_reserve,merge_wait,merge_open,merge_fetch,row_offsets,walk_boundary +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/urt_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "models/fakeram_256x128.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "models/fakeram_256x64.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "models/fakeregfile_64x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
