// Weight-by-activation products of every beat, summed per column into the group partials.
module part_products
  import mxu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic                                 act_valid,       // input register holds a beat
  input  logic [4*ACT_BITS-1:0]                act,
  input  logic [5:1]                           stage_valid,
  input  logic                                 last_group_end,  // beat in the column sum register closes its group
  input  logic [127:0]                         weight_row,      // read register
  output logic [COLUMNS-1:0][PARTIAL_BITS-1:0] partials
);

  // ACTIVATION DELAY
  logic                  act_1_clk;
  logic                  act_2_clk;
  logic                  act_3_clk;
  logic [4*ACT_BITS-1:0] act_1;
  logic [4*ACT_BITS-1:0] act_2;
  logic [4*ACT_BITS-1:0] act_3;

  mxu_clock_gate u_act_1_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (act_valid),
    .test_enable (scan_en),
    .gated_clk   (act_1_clk)
  );

  mxu_clock_gate u_act_2_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (act_2_clk)
  );

  mxu_clock_gate u_act_3_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (act_3_clk)
  );

  always_ff @(posedge act_1_clk) begin
    act_1 <= act;
  end

  always_ff @(posedge act_2_clk) begin
    act_2 <= act_1;
  end

  always_ff @(posedge act_3_clk) begin
    act_3 <= act_2;
  end

  // LOOKUP TABLE
  logic signed [13:0]         a0;
  logic signed [13:0]         a1;
  logic signed [13:0]         a2;
  logic signed [13:0]         a3;
  logic signed [13:0]         high_plus;
  logic signed [13:0]         high_minus;
  logic signed [13:0]         low_plus;
  logic signed [13:0]         low_minus;
  logic signed [17:0]         total;
  logic [7:0][13:0]           table_next;
  logic [17:0]                base_next;

  assign a0 = {{2{act_3[ACT_BITS-1]}}, act_3[ACT_BITS-1:0]};
  assign a1 = {{2{act_3[2*ACT_BITS-1]}}, act_3[2*ACT_BITS-1:ACT_BITS]};
  assign a2 = {{2{act_3[3*ACT_BITS-1]}}, act_3[3*ACT_BITS-1:2*ACT_BITS]};
  assign a3 = {{2{act_3[4*ACT_BITS-1]}}, act_3[4*ACT_BITS-1:3*ACT_BITS]};

  assign high_plus = a3 + a2;
  assign high_minus = a3 - a2;
  assign low_plus = a1 + a0;
  assign low_minus = a1 - a0;

  assign table_next[7] = high_plus + low_plus;
  assign table_next[6] = high_plus + low_minus;
  assign table_next[5] = high_plus - low_minus;
  assign table_next[4] = high_plus - low_plus;
  assign table_next[3] = high_minus + low_plus;
  assign table_next[2] = high_minus + low_minus;
  assign table_next[1] = high_minus - low_minus;
  assign table_next[0] = high_minus - low_plus;

  assign total = {{4{a0[13]}}, a0} + {{4{a1[13]}}, a1} + {{4{a2[13]}}, a2} + {{4{a3[13]}}, a3};
  assign base_next = (total <<< 4) - total;

  // The index inversion of every bit-plane is done here, off the lookup path.
  logic [COLUMNS-1:0][3:0][2:0] index_next;
  logic [COLUMNS-1:0][3:0]      inverted_next;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_index
    for (genvar plane = 0; plane < 4; plane++) begin : g_plane
      assign inverted_next[column][plane] = ~weight_row[96 + 4*column + plane];
      assign index_next[column][plane] = {weight_row[64 + 4*column + plane],
                                          weight_row[32 + 4*column + plane],
                                          weight_row[4*column + plane]} ^ {3{inverted_next[column][plane]}};
    end
  end

  logic                         table_clk;
  logic [7:0][13:0]             table_entry;
  logic [17:0]                  base;
  logic [COLUMNS-1:0][3:0][2:0] index;
  logic [COLUMNS-1:0][3:0]      inverted;

  mxu_clock_gate u_table_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_entry <= table_next;
    base <= base_next;
    index <= index_next;
    inverted <= inverted_next;
  end

  // COLUMN SUMS
  logic [COLUMNS-1:0][17:0] column_sum_next;
  logic [COLUMNS-1:0][17:0] column_sum;
  logic                     column_clk;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    part_column_sum u_sum (
      .table_entry (table_entry),
      .base        (base),
      .index       (index[column]),
      .inverted    (inverted[column]),
      .sum         (column_sum_next[column])
    );
  end

  mxu_clock_gate u_column_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_sum <= column_sum_next;
  end

  // GROUP PARTIALS
  logic partial_restart;
  logic partial_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_restart <= 1'b1;
    end else if (stage_valid[5]) begin
      partial_restart <= last_group_end;
    end
  end

  mxu_clock_gate u_partial_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      partials[column] <= (partial_restart ? '0 : partials[column])
                        + {{(PARTIAL_BITS-18){column_sum[column][17]}}, column_sum[column]};
    end
  end

endmodule
