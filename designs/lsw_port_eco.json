{
 "top": "lsw_port",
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
  "build/eco/signoff/src/rtl/lsw_port.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  },
  {
   "port": "lane_clk",
   "period_ns": 2.56,
   "target_ns": 2.56
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "lane_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "bench": {
  "top": "lsw_port_tb",
  "files": [
   "build/eco/signoff/src/tb/lsw_tb_pkg.sv",
   "build/eco/signoff/src/tb/lsw_lane_model.sv",
   "build/eco/signoff/src/tb/lsw_port_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=bonding +seed=2",
   "+test=lane_end +seed=5",
   "+test=short +seed=6",
   "+test=errors +seed=7",
   "+test=nfc_rx +seed=8",
   "+test=nfc_tx +seed=9",
   "+test=lane_reset +seed=10",
   "+test=core_reset +seed=11",
   "+test=sleep +seed=12",
   "+test=tx_cut +seed=13",
   "+test=tx_rows +seed=14"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/signoff/src/tb/lsw_tb_pkg.sv",
 "platform": "asap7",
 "flow": {
  "config": "flow/lsw_port/config.mk",
  "sdc": [
   "constraints/lsw_port_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
