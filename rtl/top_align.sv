// Alignment of each element to a 12-bit signed integer against its group exponent.
module top_align (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             line_valid,
  input  logic [3:0]       line_sign,
  input  logic [3:0][7:0]  line_significand,
  input  logic [3:0][3:0]  line_shift,
  input  logic [7:0]       line_exponent,
  input  logic             line_special,
  input  logic             line_group_first,
  input  logic             line_group_last,
  input  logic             line_row_last,
  input  logic             line_tile_end,
  output logic             aligned_valid,
  output logic [3:0][11:0] aligned_value,
  output logic [13:0]      aligned_beat_sum,
  output logic [7:0]       aligned_exponent,
  output logic             aligned_special,
  output logic             aligned_group_first,
  output logic             aligned_group_last,
  output logic             aligned_row_last,
  output logic             aligned_tile_end
);

  // SHIFTER
  // Negative elements enter the beat sum as one's complements, and their
  // count is added once, which keeps the four negations off the adder's path.
  logic [3:0][11:0] value;
  logic [3:0][13:0] complement;
  logic [13:0]      negatives;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [10:0] magnitude;
    logic [11:0] inverted;

    // Truncates toward zero, and a shift of 11 or more leaves nothing.
    assign magnitude = {line_significand[lane], 3'b000} >> line_shift[lane];
    assign inverted = {1'b0, magnitude} ^ {12{line_sign[lane]}};
    assign value[lane] = inverted + {11'd0, line_sign[lane]};
    assign complement[lane] = {{2{inverted[11]}}, inverted};
  end

  assign negatives = 14'(line_sign[0]) + 14'(line_sign[1]) + 14'(line_sign[2]) + 14'(line_sign[3]);

  // BEAT SUM
  logic [13:0] beat_sum;

  assign beat_sum = (complement[0] + complement[1]) + (complement[2] + complement[3]) + negatives;

  // ALIGNED REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= line_valid;
    end
  end

  logic data_clk;

  mxu_clock_gate u_data_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (line_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    aligned_value <= value;
    aligned_beat_sum <= beat_sum;
    aligned_exponent <= line_exponent;
    aligned_special <= line_special;
    aligned_group_first <= line_group_first;
    aligned_group_last <= line_group_last;
    aligned_row_last <= line_row_last;
    aligned_tile_end <= line_tile_end;
  end

endmodule
