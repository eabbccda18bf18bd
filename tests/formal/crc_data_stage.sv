// The CRC unit against a copy with one stage's load held at 1, from reset: out_valid equal
// in every cycle, and out_crc equal whenever out_valid is set, which is the only time that
// the transmit framer loads it (crc_hit includes crc_out_valid).
module crc_data_stage (
  input wire         clk,
  input wire         reset,
  input wire         in_valid,
  input wire         in_first,
  input wire [255:0] in_data,
  input wire [5:0]   in_count,
  input wire [31:0]  in_mask
);
  wire        gold_valid, gate_valid;
  wire [31:0] gold_crc, gate_crc;

  lsw_crc32 #(.WORD_BITS(256)) gold (
    .clk(clk), .reset(reset), .in_valid(in_valid), .in_first(in_first), .in_data(in_data),
    .in_count(in_count), .in_mask(in_mask), .out_valid(gold_valid), .out_crc(gold_crc)
  );

  lsw_crc32_mutant #(.WORD_BITS(256)) gate (
    .clk(clk), .reset(reset), .in_valid(in_valid), .in_first(in_first), .in_data(in_data),
    .in_count(in_count), .in_mask(in_mask), .out_valid(gate_valid), .out_crc(gate_crc)
  );

  reg started = 1'b0;
  always @(posedge clk) begin
    started <= 1'b1;
  end

  // Every register starts from the same unknown value in both copies, as the one register
  // of the design does: the mutation changes when the data stage loads, not what any
  // register holds at power-up, and the state loop loads even in reset.
  always @(*) begin
    if (!started) begin
      assume (reset);
      assume (gold.data_valid == gate.data_valid && gold.state_valid == gate.state_valid);
      assume (gold.data_first == gate.data_first);
      assume (gold.data_sum == gate.data_sum);
      assume (gold.data_skip == gate.data_skip);
      assume (gold.state == gate.state);
      assume (gold.state_skip == gate.state_skip);
      assume (gold.g_fix[0].value_q == gate.g_fix[0].value_q && gold.g_fix[0].skip_q == gate.g_fix[0].skip_q
              && gold.g_fix[0].valid_q == gate.g_fix[0].valid_q);
      assume (gold.g_fix[1].value_q == gate.g_fix[1].value_q && gold.g_fix[1].skip_q == gate.g_fix[1].skip_q
              && gold.g_fix[1].valid_q == gate.g_fix[1].valid_q);
      assume (gold.g_fix[2].value_q == gate.g_fix[2].value_q && gold.g_fix[2].skip_q == gate.g_fix[2].skip_q
              && gold.g_fix[2].valid_q == gate.g_fix[2].valid_q);
      assume (gold.g_fix[3].value_q == gate.g_fix[3].value_q && gold.g_fix[3].skip_q == gate.g_fix[3].skip_q
              && gold.g_fix[3].valid_q == gate.g_fix[3].valid_q);
      assume (gold.g_fix[4].value_q == gate.g_fix[4].value_q && gold.g_fix[4].skip_q == gate.g_fix[4].skip_q
              && gold.g_fix[4].valid_q == gate.g_fix[4].valid_q);
    end
  end

  always @(posedge clk) begin
    if (started) begin
      assert (gold_valid == gate_valid);
      if (gold_valid) begin
        assert (gold_crc == gate_crc);
      end
    end
  end

  // The inductive invariant: every register but the data stage's is equal in both copies,
  // and the data stage's are equal whenever the data stage is valid. The solver proves
  // these with the outputs. The control leaves them out, so that it fails on an output.
`ifndef CONTROL
  always @(*) begin
    assert (gold.data_valid == gate.data_valid && gold.state_valid == gate.state_valid);
    if (gold.data_valid) begin
      assert (gold.data_first == gate.data_first && gold.data_sum == gate.data_sum && gold.data_skip == gate.data_skip);
    end
    assert (gold.state == gate.state && gold.state_skip == gate.state_skip);
    assert (gold.g_fix[0].value_q == gate.g_fix[0].value_q && gold.g_fix[0].skip_q == gate.g_fix[0].skip_q
            && gold.g_fix[0].valid_q == gate.g_fix[0].valid_q);
    assert (gold.g_fix[1].value_q == gate.g_fix[1].value_q && gold.g_fix[1].skip_q == gate.g_fix[1].skip_q
            && gold.g_fix[1].valid_q == gate.g_fix[1].valid_q);
    assert (gold.g_fix[2].value_q == gate.g_fix[2].value_q && gold.g_fix[2].skip_q == gate.g_fix[2].skip_q
            && gold.g_fix[2].valid_q == gate.g_fix[2].valid_q);
    assert (gold.g_fix[3].value_q == gate.g_fix[3].value_q && gold.g_fix[3].skip_q == gate.g_fix[3].skip_q
            && gold.g_fix[3].valid_q == gate.g_fix[3].valid_q);
    assert (gold.g_fix[4].value_q == gate.g_fix[4].value_q && gold.g_fix[4].skip_q == gate.g_fix[4].skip_q
            && gold.g_fix[4].valid_q == gate.g_fix[4].valid_q);
  end
`endif
endmodule
