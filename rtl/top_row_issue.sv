// Row issue rule, row framing and rows in flight at the skid buffer's exit.
module top_row_issue (
  input  logic       clk,
  input  logic       reset,
  input  logic       exit_valid,          // the skid buffer offers a beat
  input  logic       exit_last,
  input  logic       exit_tile_end,
  input  logic       compute_loaded,      // the compute buffer holds a tile
  input  logic       row_done,            // a row's last result beat was taken
  input  logic       line_room,           // the delay line can take one more beat
  output logic       take,                // the offered beat enters the unpack register
  output logic       started,             // the block and its partitions are out of reset
  output logic       tile_release,        // a tile-end row's last beat enters the unpack register
  output logic       beat_first,          // of the offered beat
  output logic [7:0] beat_index
);

  // START
  // Readies stay low until the partitions' reset, one channel stage behind ours, has ended too.
  logic [2:0] start_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[1:0], 1'b1};
    end
  end

  assign started = start_delay[2];

  // ISSUE
  // A row whose last result beat was taken at the last edge no longer counts.
  logic [1:0] rows_in_flight;
  logic       slot_free;
  logic       row_start;

  assign slot_free = rows_in_flight != 2'd2 | row_done;
  assign take = exit_valid & line_room & (~beat_first | (compute_loaded & slot_free));
  assign row_start = take & beat_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      rows_in_flight <= '0;
    end else begin
      rows_in_flight <= rows_in_flight + {1'b0, row_start} - {1'b0, row_done};
    end
  end

  // ROW POSITION
  logic row_end;

  assign row_end = exit_last | (beat_index == 8'd255);
  assign tile_release = take & exit_last & exit_tile_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_first <= 1'b1;
      beat_index <= '0;
    end else if (take) begin
      beat_first <= row_end;
      beat_index <= row_end ? 8'd0 : beat_index + 8'd1;
    end
  end

  // ASSERTIONS
  // The checks start once a reset has been held for four cycles, because the
  // state before it is unknown in a simulation that starts from random values,
  // and a shorter pulse does not clear every pipeline stage that they compare.
  logic [2:0] reset_cycles = 3'd0;
  logic       checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset && reset_cycles == 3'd4) begin
      checking <= 1'b1;
    end
  end

  // CHECKS
  at_most_two_rows : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) rows_in_flight <= 2'd2
  );

  done_needs_row : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) row_done |-> rows_in_flight != 2'd0
  );

endmodule
