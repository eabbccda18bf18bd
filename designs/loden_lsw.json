{
  "top": "loden_lsw",
  "files": [
    "rtl/lsw_sync.v",
    "rtl/lsw_reset_sync.v",
    "rtl/lsw_clock_gate.v",
    "rtl/lsw_sram_128x64.v",
    "rtl/lsw_sram_64x64.v",
    "rtl/lsw_row_fifo.v",
    "rtl/lsw_lane_rx.v",
    "rtl/lsw_bonding.v",
    "rtl/lsw_lane_tx.v",
    "rtl/lsw_lane_side.v",
    "rtl/lsw_crc32.v",
    "rtl/lsw_crc_check.v",
    "rtl/lsw_nfc_rx.v",
    "rtl/lsw_reframer.v",
    "rtl/lsw_ingress.v",
    "rtl/lsw_rx_core.v",
    "rtl/lsw_egress.v",
    "rtl/lsw_tx_framer.v",
    "rtl/lsw_port.v",
    "rtl/lsw_in_station.v",
    "rtl/lsw_out_station.v",
    "rtl/lsw_desc_queue.v",
    "rtl/lsw_arbiter.v",
    "rtl/lsw_crossbar.v",
    "rtl/lsw_counters.v",
    "rtl/lsw_config_cross.v",
    "rtl/lsw_ahb_regs.v",
    "rtl/lsw_spine.v",
    "rtl/loden_lsw.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "lane0_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "lane1_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "lane2_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "lane3_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "lane4_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "lane5_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "lane6_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "lane7_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "hclk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane7_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "lsw_port"
  ],
  "bench": {
    "top": "loden_lsw_tb",
    "files": [
      "tb/lsw_tb_pkg.sv",
      "tb/lsw_lane_model.sv",
      "tb/loden_lsw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bonding",
      "+test=errors",
      "+test=arbitration",
      "+test=reset_lane",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=short_frames",
      "+test=xoff",
      "+test=idle_gate",
      "+test=ahb",
      "+test=spine_order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lsw_tb_pkg.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/loden_lsw/config.mk",
    "sdc": [
      "constraints/loden_lsw_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
