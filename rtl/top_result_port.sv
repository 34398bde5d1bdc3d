// Port registers of the result stream.
module top_result_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        res_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last,
  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic        head_last,
  output logic        pop,
  output logic        row_done             // a row's last result beat was taken at the last edge
);

  // ADVANCE
  // A beat stays on the port until it is taken, so the pin's res_ready picks
  // the next value of the port register at the edge that takes the beat.
  // Waiting for the registered copy would show a taken beat once more.
  logic advance;

  assign advance = ~res_valid | res_ready;
  assign pop = advance & head_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else if (advance) begin
      res_valid <= head_valid;
      res_last <= head_valid & head_last;
    end
  end

  logic data_clk;

  mxu_clock_gate u_data_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (reset) begin
      res_data <= '0;
    end else if (pop) begin
      res_data <= head_data;
    end
  end

  // TAKEN BEATS
  // Row accounting runs from the registered res_ready, one edge behind the port.
  logic ready_seen;
  logic offered;
  logic offered_last;

  always_ff @(posedge clk) begin
    ready_seen <= res_ready;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offered <= 1'b0;
      offered_last <= 1'b0;
    end else begin
      offered <= res_valid;
      offered_last <= res_last;
    end
  end

  assign row_done = offered & offered_last & ready_seen;

endmodule
