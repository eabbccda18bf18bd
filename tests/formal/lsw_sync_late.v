// Two-stage synchronizer whose first stage may resolve a changing bit one edge late.
module lsw_sync #(
  parameter integer WIDTH = 1
) (
  input  wire             clk,
  input  wire             reset,
  input  wire [WIDTH-1:0] async_in,
  output wire [WIDTH-1:0] sync_out
);

  (* anyseq *) wire [WIDTH-1:0] late;    // chosen by the solver at every edge, bit by bit

  reg [WIDTH-1:0] previous;
  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  // A bit that changed since the last edge takes its old or its new value, so each bit
  // arrives two or three edges after it changes, and a word may arrive mixed.
  always @(posedge clk) begin
    previous <= async_in;
    if (reset) begin
      stage1 <= {WIDTH{1'b0}};
      stage2 <= {WIDTH{1'b0}};
    end else begin
      stage1 <= (late & previous) | (~late & async_in);
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

endmodule
