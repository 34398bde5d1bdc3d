// Rescale of a finished group's partials to FP32 products, one column a cycle.
module part_rescale
  import mxu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic                                 load,            // partial register holds a finished group
  input  logic                                 load_row_end,
  input  logic [COLUMNS-1:0][PARTIAL_BITS-1:0] partials,
  input  logic [8*20-1:0]                      scale_word,
  input  logic [GSUM_BITS-1:0]                 group_sum,
  input  logic [EXP_BITS-1:0]                  group_exponent,
  input  logic                                 group_special,
  output logic                                 product_valid,
  output logic [2:0]                           product_column,
  output logic                                 product_first,   // first group of its row
  output logic                                 product_row_end, // last group of its row
  output logic [31:0]                          product
);

  // HOLDING REGISTER
  logic                                 hold_clk;
  logic [COLUMNS-1:0][PARTIAL_BITS-1:0] hold_partials;
  logic [8*20-1:0]                      hold_scale;
  logic signed [GSUM_BITS-1:0]          hold_sum;
  logic [EXP_BITS-1:0]                  hold_exponent;
  logic                                 hold_special;

  mxu_clock_gate u_hold_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_partials <= partials;
    hold_scale <= scale_word;
    hold_sum <= group_sum;
    hold_exponent <= group_exponent;
    hold_special <= group_special;
  end

  logic row_start;
  logic hold_first;
  logic hold_row_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_start <= 1'b1;
      hold_first <= 1'b0;
      hold_row_end <= 1'b0;
    end else if (load) begin
      row_start <= load_row_end;
      hold_first <= row_start;
      hold_row_end <= load_row_end;
    end
  end

  // COLUMN SEQUENCE
  // The one-hot copy of the column drives the operand select, to keep a decoder off stage 1.
  logic               busy;
  logic [2:0]         column;
  logic [COLUMNS-1:0] column_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      column <= '0;
      column_select <= '0;
    end else if (load) begin
      busy <= 1'b1;
      column <= '0;
      column_select <= COLUMNS'(1);
    end else if (busy) begin
      column <= column + 3'd1;
      column_select <= column_select << 1;
      if (column == 3'(COLUMNS - 1)) begin
        busy <= 1'b0;
      end
    end
  end

  // STAGE TAGS
  logic [4:1]      stage_valid;
  logic [4:1][2:0] stage_column;
  logic [4:1]      stage_first;
  logic [4:1]      stage_row_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_column <= '0;
      stage_first <= '0;
      stage_row_end <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], busy};
      stage_column <= {stage_column[3:1], column};
      stage_first <= {stage_first[3:1], hold_first};
      stage_row_end <= {stage_row_end[3:1], hold_row_end};
    end
  end

  assign product_valid = stage_valid[4];
  assign product_column = stage_column[4];
  assign product_first = stage_first[4];
  assign product_row_end = stage_row_end[4];

  // STAGE 1: ZERO-POINT CORRECTION
  logic signed [PARTIAL_BITS-1:0] selected_partial;
  logic [19:0]                    selected_scale;
  logic [3:0]                     zero_point;
  logic                           scale_sign;
  logic [4:0]                     scale_exponent;
  logic [9:0]                     scale_fraction;
  logic signed [PARTIAL_BITS-1:0] offset;
  logic signed [PARTIAL_BITS-1:0] difference;
  logic [22:0]                    negated;

  always_comb begin
    selected_partial = '0;
    selected_scale = '0;
    for (int index = 0; index < COLUMNS; index++) begin
      selected_partial = selected_partial | (hold_partials[index] & {PARTIAL_BITS{column_select[index]}});
      selected_scale = selected_scale | (hold_scale[20*index +: 20] & {20{column_select[index]}});
    end
  end

  assign zero_point = selected_scale[19:16];
  assign scale_sign = selected_scale[15];
  assign scale_exponent = selected_scale[14:10];
  assign scale_fraction = selected_scale[9:0];

  // Both signs of y are formed side by side to keep a second carry chain off the path.
  // The magnitude of y is below 2^22, so 23 bits of -y are exact.
  assign offset = signed'({1'b0, zero_point}) * hold_sum;
  assign difference = selected_partial - offset;
  assign negated = offset[22:0] - selected_partial[22:0];

  logic        stage1_clk;
  logic [22:0] stage1_magnitude;
  logic [10:0] stage1_significand;
  logic [9:0]  stage1_exponent;            // biased FP32 exponent of bit 0 of the product, signed
  logic        stage1_sign;
  logic        stage1_nan;

  mxu_clock_gate u_stage1_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_magnitude <= difference[PARTIAL_BITS-1] ? negated : difference[22:0];
    stage1_significand <= {scale_exponent != 5'd0, scale_fraction};
    stage1_exponent <= {2'b00, hold_exponent} + {5'd0, scale_exponent == 5'd0 ? 5'd1 : scale_exponent} - 10'd35;
    stage1_sign <= difference[PARTIAL_BITS-1] ^ scale_sign;
    stage1_nan <= (scale_exponent == 5'd31) | hold_special;
  end

  // STAGE 2: SCALE PRODUCT
  logic        stage2_clk;
  logic [33:0] stage2_product;
  logic [9:0]  stage2_exponent;
  logic        stage2_sign;
  logic        stage2_nan;

  mxu_clock_gate u_stage2_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  // A zero product (zero y or zero scale) gives +0 whatever the signs.
  always_ff @(posedge stage2_clk) begin
    stage2_product <= {11'd0, stage1_magnitude} * {23'd0, stage1_significand};
    stage2_exponent <= stage1_exponent;
    stage2_sign <= stage1_sign & (stage1_magnitude != '0) & (stage1_significand != '0);
    stage2_nan <= stage1_nan;
  end

  // STAGE 3: NORMALISE
  logic [5:0]  leading_zeros;
  logic [33:0] normalised;

  part_normalise #(
    .WIDTH      (34),
    .COUNT_BITS (6)
  ) u_normalise (
    .value  (stage2_product),
    .count  (leading_zeros),
    .normal (normalised)
  );

  logic        stage3_clk;
  logic [33:0] stage3_normal;
  logic [9:0]  stage3_exponent;
  logic        stage3_sign;
  logic        stage3_nan;

  mxu_clock_gate u_stage3_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_normal <= normalised;
    stage3_exponent <= stage2_exponent + 10'd33 - {4'd0, leading_zeros};
    stage3_sign <= stage2_sign;
    stage3_nan <= stage2_nan;
  end

  // STAGE 4: ROUND AND PACK
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  rounded_exponent;
  logic [31:0] packed_product;

  assign round_up = stage3_normal[9] & ((|stage3_normal[8:0]) | stage3_normal[10]);
  assign rounded = {1'b0, stage3_normal[32:10]} + {23'd0, round_up};
  assign rounded_exponent = stage3_exponent + {9'd0, rounded[23]};

  // The leading one is left out of the rounding, and a carry into its place moves
  // the exponent and leaves a zero fraction.
  always_comb begin
    if (stage3_nan) begin
      packed_product = 32'h7FC0_0000;
    end else if (!stage3_normal[33]) begin
      packed_product = {stage3_sign, 31'd0};
    end else if (!rounded_exponent[9] && rounded_exponent >= 10'd255) begin
      packed_product = {stage3_sign, 8'hFF, 23'd0};
    end else if (rounded_exponent[9] || rounded_exponent == 10'd0) begin
      packed_product = {stage3_sign, 31'd0};
    end else begin
      packed_product = {stage3_sign, rounded_exponent[7:0], rounded[22:0]};
    end
  end

  logic stage4_clk;

  mxu_clock_gate u_stage4_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    product <= packed_product;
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

  // A group finishes only after the previous one has sent its last column.
  rescale_free : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) load |-> !busy || column == 3'(COLUMNS - 1)
  );

endmodule
