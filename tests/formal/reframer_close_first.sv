module reframer_close_first (
  input wire clk,
  input wire reset,
  input wire enable,
  input wire [1:0] lanes,
  input wire link_up,
  input wire row_empty,
  input wire [528:0] row_data
);
  wire gold_valid, gold_first, gold_last, gold_abort, gold_error, gold_write;
  wire gate_valid, gate_first, gate_last, gate_abort, gate_error, gate_write;
  wire [5:0] gold_count, gate_count;
  wire gold_read, gate_read;

  lsw_reframer gold (
    .clk(clk), .reset(reset), .enable(enable), .lanes(lanes), .link_up(link_up),
    .row_empty(row_empty), .row_data(row_data), .row_read(gold_read),
    .word_valid(gold_valid), .word_data(), .word_first(gold_first), .word_last(gold_last),
    .word_write(gold_write), .word_abort(gold_abort), .word_error(gold_error), .word_count(gold_count),
    .crc_good(), .drops(), .nfc_valid(), .nfc_xoff(), .nfc_count(), .nfc_pauses(), .busy()
  );

  lsw_reframer_mutant gate (
    .clk(clk), .reset(reset), .enable(enable), .lanes(lanes), .link_up(link_up),
    .row_empty(row_empty), .row_data(row_data), .row_read(gate_read),
    .word_valid(gate_valid), .word_data(), .word_first(gate_first), .word_last(gate_last),
    .word_write(gate_write), .word_abort(gate_abort), .word_error(gate_error), .word_count(gate_count),
    .crc_good(), .drops(), .nfc_valid(), .nfc_xoff(), .nfc_count(), .nfc_pauses(), .busy()
  );

  reg started = 1'b0;
  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (reset);
    end
  end

  always @(posedge clk) begin
    if (started) begin
      assert (gold_valid == gate_valid);
      assert (gold_read == gate_read);
      if (gold_valid) begin
        assert (gold_first == gate_first);
        assert (gold_last == gate_last);
        assert (gold_abort == gate_abort);
        assert (gold_error == gate_error);
        assert (gold_write == gate_write);
        assert (gold_count == gate_count);
      end
    end
  end
endmodule
