// Row issue rule, rows in flight and the registered activation ready.
module top_row_issue (
  input  logic       clk,
  input  logic       reset,
  input  logic       act_valid,
  input  logic       act_last,
  input  logic       act_tile_end,
  input  logic       compute_loaded,      // the compute buffer holds a tile
  input  logic       other_loaded,        // the other buffer holds a tile
  input  logic       row_done,            // a row's last result beat was taken
  output logic       act_ready,
  output logic       started,             // the block and its partitions are out of reset
  output logic       tile_release,        // a row's last beat with act_tile_end is taken now
  output logic       beat_first,          // of the beat in the port register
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

  // ROW POSITION
  logic       expect_first;
  logic [7:0] next_index;
  logic       taken;
  logic       row_end;
  logic       row_start;

  assign taken = act_valid & act_ready;
  assign row_end = act_last | (next_index == 8'd255);
  assign row_start = taken & expect_first;
  assign tile_release = taken & act_last & act_tile_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_first <= 1'b1;
      next_index <= '0;
    end else if (taken) begin
      expect_first <= row_end;
      next_index <= row_end ? 8'd0 : next_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= expect_first;
    beat_index <= next_index;
  end

  // ROWS IN FLIGHT
  logic [1:0] rows_in_flight;
  logic [1:0] flight_next;

  assign flight_next = rows_in_flight + {1'b0, row_start} - {1'b0, row_done};

  always_ff @(posedge clk) begin
    if (reset) begin
      rows_in_flight <= '0;
    end else begin
      rows_in_flight <= flight_next;
    end
  end

  // READY
  // The ready is computed from the state after this edge, including the beat
  // on the pins now. A registered ready that saw only the port register would
  // have to fall on every beat that might end a row, and a 256-beat row behind
  // a row still in flight would then take twice as long.
  logic first_next;
  logic loaded_next;

  assign first_next = taken ? row_end : expect_first;
  assign loaded_next = tile_release ? other_loaded : compute_loaded;

  always_ff @(posedge clk) begin
    if (reset) begin
      act_ready <= 1'b0;
    end else begin
      act_ready <= started & (~first_next | (loaded_next & (flight_next < 2'd2)));
    end
  end

  at_most_two_rows : assert property (
    @(posedge clk) disable iff (reset !== 1'b0) rows_in_flight <= 2'd2
  );

  done_needs_row : assert property (
    @(posedge clk) disable iff (reset !== 1'b0) row_done |-> rows_in_flight != 2'd0
  );

endmodule
