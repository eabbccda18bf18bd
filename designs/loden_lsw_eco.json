{
 "top": "loden_lsw",
 "files": [
  "build/eco/signoff/src/rtl/lsw_sync.v",
  "build/eco/signoff/src/rtl/lsw_reset_sync.v",
  "build/eco/signoff/src/rtl/lsw_clock_gate.v",
  "build/eco/signoff/src/rtl/lsw_sram_128x64.v",
  "build/eco/signoff/src/rtl/lsw_sram_64x64.v",
  "build/eco/signoff/src/rtl/lsw_row_fifo.v",
  "build/eco/signoff/src/rtl/lsw_lane_rx.v",
  "build/eco/signoff/src/rtl/lsw_bonding.v",
  "build/eco/signoff/src/rtl/lsw_lane_tx.v",
  "build/eco/signoff/src/rtl/lsw_lane_side.v",
  "build/eco/signoff/src/rtl/lsw_crc32.v",
  "build/eco/signoff/src/rtl/lsw_crc_check.v",
  "build/eco/signoff/src/rtl/lsw_nfc_rx.v",
  "build/eco/signoff/src/rtl/lsw_reframer.v",
  "build/eco/signoff/src/rtl/lsw_ingress.v",
  "build/eco/signoff/src/rtl/lsw_rx_core.v",
  "build/eco/signoff/src/rtl/lsw_egress.v",
  "build/eco/signoff/src/rtl/lsw_tx_framer.v",
  "build/eco/signoff/src/rtl/lsw_port.v",
  "build/eco/signoff/src/rtl/lsw_in_station.v",
  "build/eco/signoff/src/rtl/lsw_out_station.v",
  "build/eco/signoff/src/rtl/lsw_desc_queue.v",
  "build/eco/signoff/src/rtl/lsw_arbiter.v",
  "build/eco/signoff/src/rtl/lsw_crossbar.v",
  "build/eco/signoff/src/rtl/lsw_counters.v",
  "build/eco/signoff/src/rtl/lsw_config_cross.v",
  "build/eco/signoff/src/rtl/lsw_ahb_regs.v",
  "build/eco/signoff/src/rtl/lsw_spine.v",
  "build/eco/signoff/src/rtl/loden_lsw.v"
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
   "build/eco/signoff/src/tb/lsw_tb_pkg.sv",
   "build/eco/signoff/src/tb/lsw_lane_model.sv",
   "build/eco/signoff/src/tb/loden_lsw_tb.sv"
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
 "model": "build/eco/signoff/src/tb/lsw_tb_pkg.sv",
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
