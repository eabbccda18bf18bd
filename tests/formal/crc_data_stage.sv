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

  // REGISTERS OF BOTH COPIES
  // The data stage's registers, and every other register of the unit.
  wire data_equal = gold.data_first == gate.data_first && gold.data_sum == gate.data_sum
                    && gold.data_skip == gate.data_skip;
  wire [4:0] fix_equal;
  genvar stage;
  generate
    for (stage = 0; stage < 5; stage = stage + 1) begin : g_fix_equal
      assign fix_equal[stage] = gold.g_fix[stage].value_q == gate.g_fix[stage].value_q
                                && gold.g_fix[stage].skip_q == gate.g_fix[stage].skip_q
                                && gold.g_fix[stage].valid_q == gate.g_fix[stage].valid_q;
    end
  endgenerate
  wire rest_equal = gold.data_valid == gate.data_valid && gold.state_valid == gate.state_valid
                    && gold.state == gate.state && gold.state_skip == gate.state_skip && &fix_equal;

  // Every register starts from the same unknown value in both copies, as the one register
  // of the design does: the mutation changes when the data stage loads, not what any
  // register holds at power-up, and the state loop loads even in reset.
  always @(*) begin
    if (!started) begin
      assume (reset);
      assume (data_equal && rest_equal);
    end
  end

  always @(posedge clk) begin
    if (started) begin
      valid_equal: assert (gold_valid == gate_valid);
      if (gold_valid) begin
        crc_equal: assert (gold_crc == gate_crc);
      end
    end
  end

  // The inductive invariant: every register but the data stage's is equal in both copies,
  // and the data stage's are equal whenever the data stage is valid. The solver proves
  // these with the outputs. The control leaves them out, so that it fails on an output.
`ifndef CONTROL
  always @(*) begin
    assert (rest_equal);
    if (gold.data_valid) begin
      assert (data_equal);
    end
  end
`endif
endmodule
