module row_fifo_reset #(
  parameter integer RESET_LANE_CYCLES = 8,   // shortest reset in lane edges, against 32 at the pins
  parameter integer CHECK_RX          = 1,
  parameter integer CHECK_TX          = 1
) (
  input wire core_toggle,                    // each clock moves when its toggle is set
  input wire lane_toggle,
  input wire gate_enable,                    // root clock gate of the transmit write side
  input wire core_reset_request,
  input wire lane_reset_request,
  input wire rx_write_enable,
  input wire rx_read_enable,
  input wire rx_mark,                        // the next row written into a FIFO is the marked one
  input wire tx_write_enable,
  input wire tx_read_enable,
  input wire tx_mark
);

  // CLOCKS
  // A lane period of 2.56 ns holds three or four core edges of 0.7407 ns, and the solver
  // places them. No two rising edges fall in one step.
  reg       core_clk     = 1'b0;
  reg       lane_clk     = 1'b0;
  reg       gate_latched = 1'b0;
  reg [2:0] core_edges   = 3'd0;             // core edges since the last lane edge
  reg       lane_started = 1'b0;

  wire core_rise = core_toggle && !core_clk; // the clock rises in the next step
  wire lane_rise = lane_toggle && !lane_clk;
  wire gclk_rise = core_rise && gate_enable;
  wire core_gclk = core_clk && gate_latched;

  always @($global_clock) begin
    core_clk <= core_clk ^ core_toggle;
    lane_clk <= lane_clk ^ lane_toggle;
    if (!core_clk) begin
      gate_latched <= gate_enable;
    end
    if (lane_rise) begin
      core_edges   <= 3'd0;
      lane_started <= 1'b1;
    end else if (core_rise) begin
      core_edges <= core_edges + 3'd1;
    end
  end

  always @(*) begin
    assume (!(core_rise && lane_rise));
    if (core_rise) begin
      assume (core_edges < 3'd4);
    end
    if (lane_rise && lane_started) begin
      assume (core_edges >= 3'd3);
    end
  end

  // RESETS
  // The synchronized reset of each domain asserts at any time, as its pin does, and ends
  // at an edge of its own clock once it has lasted RESET_LANE_CYCLES lane edges. Both are
  // asserted at power-up, and every other register of the partition starts anywhere.
  reg       core_reset     = 1'b1;
  reg       lane_reset     = 1'b1;
  reg [3:0] core_reset_age = 4'd0;           // lane edges in the reset
  reg [3:0] lane_reset_age = 4'd0;

  wire core_reset_done = core_reset_age >= RESET_LANE_CYCLES;
  wire lane_reset_done = lane_reset_age >= RESET_LANE_CYCLES;
  wire core_release    = core_reset && core_rise && core_reset_done && !core_reset_request;
  wire lane_release    = lane_reset && lane_rise && lane_reset_done && !lane_reset_request;

  always @($global_clock) begin
    if (!core_reset) begin
      core_reset     <= core_reset_request;
      core_reset_age <= 4'd0;
    end else begin
      if (lane_rise && !core_reset_done) begin
        core_reset_age <= core_reset_age + 4'd1;
      end
      if (core_release) begin
        core_reset <= 1'b0;
      end
    end
    if (!lane_reset) begin
      lane_reset     <= lane_reset_request;
      lane_reset_age <= 4'd0;
    end else begin
      if (lane_rise && !lane_reset_done) begin
        lane_reset_age <= lane_reset_age + 4'd1;
      end
      if (lane_release) begin
        lane_reset <= 1'b0;
      end
    end
  end

  // READY BITS
  // As in the partition, each domain's reset crosses as a ready bit, and each side of a
  // row FIFO is held in reset while its own domain is in reset or the other is not ready.
  wire lane_ready_core;
  wire core_ready_lane;

  lsw_sync #(.WIDTH(1)) u_lane_to_core (
    .clk      (core_clk),
    .reset    (core_reset),
    .async_in (!lane_reset),
    .sync_out (lane_ready_core)
  );

  lsw_sync #(.WIDTH(1)) u_core_to_lane (
    .clk      (lane_clk),
    .reset    (lane_reset),
    .async_in (!core_reset),
    .sync_out (core_ready_lane)
  );

  wire core_side_reset = core_reset || !lane_ready_core;
  wire lane_side_reset = lane_reset || !core_ready_lane;

  // The root clock gate is open while the core side is in reset and while the transmit
  // framer has a row to write.
  always @(*) begin
    if (core_side_reset || tx_write_enable) begin
      assume (gate_enable);
    end
  end

  // SCENARIOS
  reg lane_in_core_reset = 1'b1;             // the lane was reset during the last core reset
  reg core_in_lane_reset = 1'b1;
  reg core_alone         = 1'b0;             // a core reset alone has ended
  reg lane_alone         = 1'b0;

  always @($global_clock) begin
    if (!core_reset && core_reset_request) begin
      lane_in_core_reset <= lane_reset;
    end else if (core_reset && lane_reset) begin
      lane_in_core_reset <= 1'b1;
    end
    if (!lane_reset && lane_reset_request) begin
      core_in_lane_reset <= core_reset;
    end else if (lane_reset && core_reset) begin
      core_in_lane_reset <= 1'b1;
    end
    if (core_release && !lane_in_core_reset && !lane_reset) begin
      core_alone <= 1'b1;
    end
    if (lane_release && !core_in_lane_reset && !core_reset) begin
      lane_alone <= 1'b1;
    end
  end

  // RECEIVE ROW FIFO
  generate
    if (CHECK_RX) begin : g_rx
      wire rx_write_data;
      wire rx_write_full;
      wire rx_read_data;
      wire rx_read_empty;
      wire rx_marked_read;

      lsw_row_fifo #(
        .WIDTH (1),
        .DEPTH (8)
      ) u_rx_fifo (
        .write_clk    (lane_clk),
        .write_reset  (lane_side_reset),
        .write_enable (rx_write_enable),
        .write_data   (rx_write_data),
        .write_full   (rx_write_full),
        .write_empty  (),
        .read_clk     (core_clk),
        .read_reset   (core_side_reset),
        .read_enable  (rx_read_enable),
        .read_data    (rx_read_data),
        .read_empty   (rx_read_empty),
        .read_level   ()
      );

      row_fifo_rows u_rx_rows (
        .mark         (rx_mark),
        .write_rise   (lane_rise),
        .write_reset  (lane_side_reset),
        .write_enable (rx_write_enable),
        .write_full   (rx_write_full),
        .write_data   (rx_write_data),
        .read_rise    (core_rise),
        .read_reset   (core_side_reset),
        .read_enable  (rx_read_enable),
        .read_empty   (rx_read_empty),
        .read_data    (rx_read_data),
        .marked_read  (rx_marked_read)
      );

      always @(*) begin
        cover (core_alone && rx_marked_read);
        cover (lane_alone && rx_marked_read);
      end
    end
  endgenerate

  // TRANSMIT ROW FIFO
  generate
    if (CHECK_TX) begin : g_tx
      wire tx_write_data;
      wire tx_write_full;
      wire tx_read_data;
      wire tx_read_empty;
      wire tx_marked_read;

      lsw_row_fifo #(
        .WIDTH (1),
        .DEPTH (8)
      ) u_tx_fifo (
        .write_clk    (core_gclk),
        .write_reset  (core_side_reset),
        .write_enable (tx_write_enable),
        .write_data   (tx_write_data),
        .write_full   (tx_write_full),
        .write_empty  (),
        .read_clk     (lane_clk),
        .read_reset   (lane_side_reset),
        .read_enable  (tx_read_enable),
        .read_data    (tx_read_data),
        .read_empty   (tx_read_empty),
        .read_level   ()
      );

      row_fifo_rows u_tx_rows (
        .mark         (tx_mark),
        .write_rise   (gclk_rise),
        .write_reset  (core_side_reset),
        .write_enable (tx_write_enable),
        .write_full   (tx_write_full),
        .write_data   (tx_write_data),
        .read_rise    (lane_rise),
        .read_reset   (lane_side_reset),
        .read_enable  (tx_read_enable),
        .read_empty   (tx_read_empty),
        .read_data    (tx_read_data),
        .marked_read  (tx_marked_read)
      );

      always @(*) begin
        cover (core_alone && tx_marked_read);
        cover (lane_alone && tx_marked_read);
      end
    end
  endgenerate

endmodule

// Rows through one FIFO, judged by one row that the solver marks: it is written as 1 and
// every other row as 0. A row is stale once each side has been reset after its write. The
// marked row is written when every earlier row is stale, so it must be the next row read,
// unless it goes stale first, and it must never be read again.
module row_fifo_rows (
  input  wire mark,
  input  wire write_rise,                    // the write clock rises in the next step
  input  wire write_reset,
  input  wire write_enable,
  input  wire write_full,
  output wire write_data,
  input  wire read_rise,
  input  wire read_reset,
  input  wire read_enable,
  input  wire read_empty,
  input  wire read_data,
  output wire marked_read
);

  localparam [1:0] UNMARKED = 2'd0;
  localparam [1:0] WAITING  = 2'd1;          // written and valid, not read yet
  localparam [1:0] DONE     = 2'd2;          // read once
  localparam [1:0] STALE    = 2'd3;          // reset away before it was read

  reg [1:0] marked             = UNMARKED;
  reg       write_side_flushed = 1'b0;       // reset since the last row was written
  reg       read_side_flushed  = 1'b0;
  reg       write_side_after   = 1'b0;       // reset since the marked row was written
  reg       read_side_after    = 1'b0;
  reg [1:0] quiet              = 2'd0;       // read edges since the last write
  reg [1:0] write_reset_age    = 2'd0;       // read edges in the write side's reset

  wire write_fire     = write_rise && write_enable && !write_full;
  wire read_fire      = read_rise && read_enable && !read_empty;
  wire write_side_cut = write_rise && write_reset;
  wire read_side_cut  = read_rise && read_reset;

  assign write_data  = marked == UNMARKED && mark && write_side_flushed && read_side_flushed;
  assign marked_read = read_fire && marked == WAITING && read_data;

  always @($global_clock) begin
    if (write_fire) begin
      write_side_flushed <= 1'b0;
      read_side_flushed  <= 1'b0;
    end else begin
      write_side_flushed <= write_side_flushed || write_side_cut;
      read_side_flushed  <= read_side_flushed || read_side_cut;
    end

    case (marked)
      UNMARKED: begin
        if (write_fire && write_data) begin
          marked           <= WAITING;
          write_side_after <= 1'b0;
          read_side_after  <= 1'b0;
        end
      end
      WAITING: begin
        write_side_after <= write_side_after || write_side_cut;
        read_side_after  <= read_side_after || read_side_cut;
        if (read_fire && read_data) begin
          marked <= DONE;
        end else if ((write_side_after || write_side_cut) && (read_side_after || read_side_cut)) begin
          marked <= STALE;
        end
      end
      default: ;
    endcase

    if (write_fire) begin
      quiet <= 2'd0;
    end else if (read_rise && quiet != 2'd3) begin
      quiet <= quiet + 2'd1;
    end
    if (!write_reset) begin
      write_reset_age <= 2'd0;
    end else if (read_rise && write_reset_age != 2'd3) begin
      write_reset_age <= write_reset_age + 2'd1;
    end
  end

  always @(*) begin
    // the marked row is the next row read after its write, and is read only once
    if (read_fire && marked == WAITING) begin
      assert (read_data);
    end
    if (read_fire && (marked == DONE || marked == STALE)) begin
      assert (!read_data);
    end

    // no valid row lost: the marked row shows once its write has crossed
    if (marked == WAITING && !read_reset && quiet == 2'd3) begin
      assert (!read_empty);
    end

    // nothing to read while either side is in reset
    if (read_reset || write_reset_age == 2'd3) begin
      assert (read_empty);
    end
  end

endmodule
