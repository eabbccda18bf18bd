`timescale 1ns/1ps

module lsw_port #(
  parameter integer WORD_BITS   = 256,
  parameter integer SCAN_CHAINS = 5
) (
  input  wire                                   core_clk,
  input  wire                                   core_rst_n,
  input  wire                                   lane_clk,
  input  wire                                   lane_rst_n,

  input  wire [527:0]                           phy_rx_data,
  input  wire [7:0]                             phy_rx_ready,
  output wire [7:0]                             phy_rx_slip,
  output wire [527:0]                           phy_tx_data,

  output wire                                   ing_req_valid,
  output wire [3:0]                             ing_req_dest,
  output wire [$clog2(16384/WORD_BITS)-1:0]     ing_req_words,
  input  wire                                   ing_pop,
  output wire                                   ing_valid,
  output wire [WORD_BITS-1:0]                   ing_data,
  output wire                                   ing_last,
  output wire [$clog2(WORD_BITS/8)-1:0]         ing_bytes,

  input  wire                                   egr_wake,
  input  wire                                   egr_valid,
  input  wire [WORD_BITS-1:0]                   egr_data,
  input  wire                                   egr_last,
  input  wire [$clog2(WORD_BITS/8)-1:0]         egr_bytes,
  output wire                                   egr_credit,

  output wire                                   nfc_pause,
  input  wire                                   cfg_enable,
  input  wire [1:0]                             cfg_lanes,

  output wire                                   evt_rx_frame,
  output wire                                   evt_rx_crc_error,
  output wire                                   evt_rx_drop,
  output wire                                   evt_tx_frame,
  output wire                                   evt_tx_drop,
  output wire                                   evt_nfc_rx,
  output wire [7:0]                             stat_lock,
  output wire                                   stat_aligned,

  input  wire                                   scan_en,
  input  wire                                   scan_mode,
  input  wire [SCAN_CHAINS-1:0]                 scan_in,
  output wire [SCAN_CHAINS-1:0]                 scan_out
);

  // FUNCTIONAL OUTPUTS
  assign phy_rx_slip      = '0;
  assign phy_tx_data      = '0;
  assign ing_req_valid    = 1'b0;
  assign ing_req_dest     = '0;
  assign ing_req_words    = '0;
  assign ing_valid        = 1'b0;
  assign ing_data         = '0;
  assign ing_last         = 1'b0;
  assign ing_bytes        = '0;
  assign egr_credit       = 1'b0;
  assign nfc_pause        = 1'b0;
  assign evt_rx_frame     = 1'b0;
  assign evt_rx_crc_error = 1'b0;
  assign evt_rx_drop      = 1'b0;
  assign evt_tx_frame     = 1'b0;
  assign evt_tx_drop      = 1'b0;
  assign evt_nfc_rx       = 1'b0;
  assign stat_lock        = '0;
  assign stat_aligned     = 1'b0;

  // CHAIN TABLE
  // +port_lengths and +port_inverts give each chain's traced length and polarity, from chain 0 up.
  function automatic int traced(string name, int chain);
    string list;
    int    count;
    int    value;
    bit    digits;
    if (!$value$plusargs({name, "=%s"}, list)) $fatal(1, "no +%s=N,N,N,N,N", name);
    count = 0;
    value = 0;
    digits = 1'b0;
    traced = -1;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (!digits) $fatal(1, "+%s=%s has an empty entry", name, list);
        if (count == chain) traced = value;
        count++;
        value = 0;
        digits = 1'b0;
      end else if (list[index] >= "0" && list[index] <= "9") begin
        value = value * 10 + (list[index] - "0");
        digits = 1'b1;
      end else begin
        $fatal(1, "+%s=%s is not a list of numbers", name, list);
      end
    end
    if (count != SCAN_CHAINS) $fatal(1, "+%s has %0d entries for %0d chains", name, count, SCAN_CHAINS);
  endfunction

  // Instance name, the last scope above the chain's generate block
  function automatic string instance_name(string path);
    int stop;
    int first;
    stop = path.len();
    for (int index = 0; index + 8 <= path.len(); index++) begin
      if (path.substr(index, index + 7) == ".g_chain") stop = index;
    end
    first = 0;
    for (int index = 0; index < stop; index++) begin
      if (path[index] == ".") first = index + 1;
    end
    return path.substr(first, stop - 1);
  endfunction

  // CHAINS
  // Chains 0 to 3 shift on core_clk and chain 4 on lane_clk. Each chain is a circular buffer
  // of its traced length that returns the data with its traced polarity. It starts out holding
  // its mark (package scan_mark), first bit nearest the output, so the top bench can tell from
  // the scan-out stream which partition chain sits where.
  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : g_chain
    wire  clock = (chain < SCAN_CHAINS - 1) ? core_clk : lane_clk;
    int   length;
    int   position;
    logic invert;
    logic stage [];
    logic tail;

    initial begin
      logic [30:0] mark;
      length = traced("port_lengths", chain);
      invert = traced("port_inverts", chain) != 0;
      if (length < 1) $fatal(1, "+port_lengths gives chain %0d no flops", chain);
      mark = scan_mark::seed(instance_name($sformatf("%m")), chain);
      stage = new[length];
      foreach (stage[index]) begin
        stage[index] = mark[30];
        mark = scan_mark::step(mark);
      end
      position = 0;
      tail = stage[0] ^ invert;
    end

    always @(posedge clock) begin
      if (scan_en) begin
        stage[position] = scan_in[chain];
        position = (position + 1 == length) ? 0 : position + 1;
        tail = stage[position] ^ invert;
      end
    end

    // The output moves 10 ps after the edge, like the cell models' flops, so that a flop of
    // the top on a later clock branch still takes the old bit.
    assign #0.01 scan_out[chain] = tail;
  end

endmodule
