{
  "top": "ipoib_bridge",
  "files": [
    "rtl/top/hp_pkg.sv",
    "rtl/common/cdc_handshake.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_inverter.sv",
    "rtl/common/fifo_reset.sv",
    "rtl/common/gray_fifo.sv",
    "rtl/common/output_buffer.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/sram_256x256.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/sync_reset.sv",
    "rtl/eth_port/rx_checksum.sv",
    "rtl/eth_port/rx_deskew.sv",
    "rtl/eth_port/rx_framer.sv",
    "rtl/eth_port/rx_lane_capture.sv",
    "rtl/eth_port/rx_parser.sv",
    "rtl/eth_port/rx_path.sv",
    "rtl/eth_port/tx_insert.sv",
    "rtl/eth_port/tx_lane.sv",
    "rtl/eth_port/tx_path.sv",
    "rtl/eth_port/tx_staging.sv",
    "rtl/eth_port/eth_port.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/egress_align.sv",
    "rtl/top/egress_checksum.sv",
    "rtl/top/egress_issue.sv",
    "rtl/top/egress_output.sv",
    "rtl/top/egress_walker.sv",
    "rtl/top/header_pipeline.sv",
    "rtl/top/hp_arbiter.sv",
    "rtl/top/hp_decide.sv",
    "rtl/top/hp_flow_table.sv",
    "rtl/top/hp_forward.sv",
    "rtl/top/hp_hash.sv",
    "rtl/top/hp_tag_buffer.sv",
    "rtl/top/hp_valid_bits.sv",
    "rtl/top/page_store.sv",
    "rtl/top/pg_bank_arbiter.sv",
    "rtl/top/pg_frame_table.sv",
    "rtl/top/pg_page_pool.sv",
    "rtl/top/pg_write_unit.sv",
    "rtl/top/seg_control.sv",
    "rtl/top/seg_header.sv",
    "rtl/top/seg_input.sv",
    "rtl/top/seg_path.sv",
    "rtl/top/seg_port_out.sv",
    "rtl/top/seg_rotate.sv",
    "rtl/top/seg_sum.sv",
    "rtl/top/stat_counter.sv",
    "rtl/top/ipoib_bridge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p0_rx_fclk_0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p0_rx_fclk_1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p0_rx_fclk_2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p0_rx_fclk_3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p1_rx_fclk_0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p1_rx_fclk_1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p1_rx_fclk_2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p1_rx_fclk_3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p2_rx_fclk_0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p2_rx_fclk_1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p2_rx_fclk_2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p2_rx_fclk_3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p3_rx_fclk_0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p3_rx_fclk_1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p3_rx_fclk_2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p3_rx_fclk_3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p0_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p1_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p2_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p3_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipoib_bridge_tb",
    "files": [
      "tb/ref_model_pkg.sv",
      "tb/tb_pkg.sv",
      "tb/tb_flow_pkg.sv",
      "tb/rx_lane_driver.sv",
      "tb/tx_lane_monitor.sv",
      "tb/axis_source_driver.sv",
      "tb/axis_sink_monitor.sv",
      "tb/apb_master.sv",
      "tb/ipoib_bridge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_each",
      "+test=reset_min",
      "+test=reset_apb",
      "+test=min_frames +then=held_crossing",
      "+test=errors",
      "+test=review_pipeline",
      "+test=review_flows",
      "+test=review_lanes",
      "+test=review_merge",
      "+test=long_headers",
      "+test=lossless"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref_model_pkg.sv",
  "macros": [
    "eth_port",
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipoib_bridge/config.mk",
    "sdc": [
      "constraints/ipoib_bridge.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps_min",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}