// Port registers of the activation stream.
module top_act_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        act_valid,
  input  logic [63:0] act_data,
  input  logic        act_last,
  input  logic        act_tile_end,
  input  logic        act_ready,          // as driven on the pin
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last,
  output logic        beat_tile_end
);

  // CONTROL
  logic valid_pin;
  logic accepted;

  always_ff @(posedge clk) begin
    valid_pin <= act_valid;
    beat_last <= act_last;
    beat_tile_end <= act_tile_end;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
    end else begin
      accepted <= act_ready;
    end
  end

  assign beat_valid = valid_pin & accepted;

  // DATA
  logic data_clk;

  mxu_clock_gate u_data_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (act_ready),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= act_data;
  end

endmodule
