`timescale 1ns/1ps

module loden_lsw_scan_tb;

  localparam int CHAINS = 17;

  wire              shift_clk;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  scan_shift_driver #(.CHAINS(CHAINS)) driver (
    .shift_clk (shift_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // OUTPUTS
  wire [7:0]   phy0_rx_slip;
  wire [527:0] phy0_tx_data;
  wire [7:0]   phy1_rx_slip;
  wire [527:0] phy1_tx_data;
  wire [7:0]   phy2_rx_slip;
  wire [527:0] phy2_tx_data;
  wire [7:0]   phy3_rx_slip;
  wire [527:0] phy3_tx_data;
  wire [7:0]   phy4_rx_slip;
  wire [527:0] phy4_tx_data;
  wire [7:0]   phy5_rx_slip;
  wire [527:0] phy5_tx_data;
  wire [7:0]   phy6_rx_slip;
  wire [527:0] phy6_tx_data;
  wire [7:0]   phy7_rx_slip;
  wire [527:0] phy7_tx_data;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  // Shift mode: every clock at the shift period, resets released, functional inputs quiet.
  loden_lsw dut (
    .core_clk      (shift_clk),
    .core_rst_n    (1'b1),
    .lane0_clk     (shift_clk),
    .lane0_rst_n   (1'b1),
    .lane1_clk     (shift_clk),
    .lane1_rst_n   (1'b1),
    .lane2_clk     (shift_clk),
    .lane2_rst_n   (1'b1),
    .lane3_clk     (shift_clk),
    .lane3_rst_n   (1'b1),
    .lane4_clk     (shift_clk),
    .lane4_rst_n   (1'b1),
    .lane5_clk     (shift_clk),
    .lane5_rst_n   (1'b1),
    .lane6_clk     (shift_clk),
    .lane6_rst_n   (1'b1),
    .lane7_clk     (shift_clk),
    .lane7_rst_n   (1'b1),
    .hclk          (shift_clk),
    .hresetn       (1'b1),
    .phy0_rx_data  (528'd0),
    .phy0_rx_ready (8'd0),
    .phy0_rx_slip  (phy0_rx_slip),
    .phy0_tx_data  (phy0_tx_data),
    .phy1_rx_data  (528'd0),
    .phy1_rx_ready (8'd0),
    .phy1_rx_slip  (phy1_rx_slip),
    .phy1_tx_data  (phy1_tx_data),
    .phy2_rx_data  (528'd0),
    .phy2_rx_ready (8'd0),
    .phy2_rx_slip  (phy2_rx_slip),
    .phy2_tx_data  (phy2_tx_data),
    .phy3_rx_data  (528'd0),
    .phy3_rx_ready (8'd0),
    .phy3_rx_slip  (phy3_rx_slip),
    .phy3_tx_data  (phy3_tx_data),
    .phy4_rx_data  (528'd0),
    .phy4_rx_ready (8'd0),
    .phy4_rx_slip  (phy4_rx_slip),
    .phy4_tx_data  (phy4_tx_data),
    .phy5_rx_data  (528'd0),
    .phy5_rx_ready (8'd0),
    .phy5_rx_slip  (phy5_rx_slip),
    .phy5_tx_data  (phy5_tx_data),
    .phy6_rx_data  (528'd0),
    .phy6_rx_ready (8'd0),
    .phy6_rx_slip  (phy6_rx_slip),
    .phy6_tx_data  (phy6_tx_data),
    .phy7_rx_data  (528'd0),
    .phy7_rx_ready (8'd0),
    .phy7_rx_slip  (phy7_rx_slip),
    .phy7_tx_data  (phy7_tx_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
