// Port registers of the weight stream.
module top_wt_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         wt_valid,
  input  logic [255:0] wt_data,
  input  logic         wt_last,
  input  logic         wt_ready,          // as driven on the pin
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_last
);

  // CONTROL
  logic valid_pin;
  logic accepted;

  always_ff @(posedge clk) begin
    valid_pin <= wt_valid;
    beat_last <= wt_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
    end else begin
      accepted <= wt_ready;
    end
  end

  assign beat_valid = valid_pin & accepted;

  // DATA
  logic data_clk;

  mxu_clock_gate u_data_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (wt_ready),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= wt_data;
  end

endmodule
