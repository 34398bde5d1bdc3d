// FP32 accumulation of every column's group products over a row.
module part_accumulate
  import mxu_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     product_valid,
  input  logic [2:0]               product_column,
  input  logic                     product_first,
  input  logic                     product_row_end,
  input  logic [31:0]              product,
  output logic                     row_done,      // every column holds the row's result
  output logic [COLUMNS-1:0][31:0] results
);

  // STAGE TAGS
  logic [3:1]      stage_valid;
  logic [3:1][2:0] stage_column;
  logic [3:1]      stage_row_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_column <= '0;
      stage_row_end <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], product_valid};
      stage_column <= {stage_column[2:1], product_column};
      stage_row_end <= {stage_row_end[2:1], product_row_end};
    end
  end

  // STAGE 1: ORDER THE OPERANDS
  // The first group of a row adds to +0, not to the previous row's result.
  logic [31:0] augend;
  logic        augend_nan;
  logic        augend_infinite;
  logic        addend_nan;
  logic        addend_infinite;
  logic        swap;
  logic [31:0] larger;
  logic [30:0] smaller;
  logic [7:0]  distance;

  assign augend = product_first ? 32'd0 : results[product_column];
  assign augend_nan = (augend[30:23] == 8'hFF) & (augend[22:0] != '0);
  assign augend_infinite = (augend[30:23] == 8'hFF) & (augend[22:0] == '0);
  assign addend_nan = (product[30:23] == 8'hFF) & (product[22:0] != '0);
  assign addend_infinite = (product[30:23] == 8'hFF) & (product[22:0] == '0);
  assign swap = product[30:0] > augend[30:0];
  assign larger = swap ? product : augend;
  assign smaller = swap ? augend[30:0] : product[30:0];
  assign distance = larger[30:23] - smaller[30:23];

  logic        stage1_clk;
  logic [23:0] stage1_large;
  logic [23:0] stage1_small;
  logic [4:0]  stage1_shift;
  logic [7:0]  stage1_exponent;
  logic        stage1_sign;
  logic        stage1_subtract;
  logic        stage1_nan;
  logic        stage1_infinite;
  logic        stage1_infinite_sign;

  mxu_clock_gate u_stage1_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  // Inputs are never subnormal, so a zero exponent field means a zero.
  always_ff @(posedge stage1_clk) begin
    stage1_large <= {larger[30:23] != 8'd0, larger[22:0]};
    stage1_small <= {smaller[30:23] != 8'd0, smaller[22:0]};
    stage1_shift <= distance > 8'd27 ? 5'd27 : distance[4:0];
    stage1_exponent <= larger[30:23];
    stage1_sign <= larger[31];
    stage1_subtract <= augend[31] ^ product[31];
    stage1_nan <= augend_nan | addend_nan | (augend_infinite & addend_infinite & (augend[31] ^ product[31]));
    stage1_infinite <= augend_infinite | addend_infinite;
    stage1_infinite_sign <= augend_infinite ? augend[31] : product[31];
  end

  // STAGE 2: ALIGN AND ADD
  // The smaller significand keeps guard and round bits, and a sticky bit collects the rest.
  logic [50:0] shifted;
  logic [26:0] aligned;

  assign shifted = {stage1_small, 27'd0} >> stage1_shift;
  assign aligned = {shifted[50:25], shifted[24] | (|shifted[23:0])};

  logic        stage2_clk;
  logic [27:0] stage2_sum;
  logic [7:0]  stage2_exponent;
  logic        stage2_sign;
  logic        stage2_subtract;
  logic        stage2_nan;
  logic        stage2_infinite;
  logic        stage2_infinite_sign;

  mxu_clock_gate u_stage2_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (stage1_subtract) begin
      stage2_sum <= {1'b0, stage1_large, 3'd0} - {1'b0, aligned};
    end else begin
      stage2_sum <= {1'b0, stage1_large, 3'd0} + {1'b0, aligned};
    end
    stage2_exponent <= stage1_exponent;
    stage2_sign <= stage1_sign;
    stage2_subtract <= stage1_subtract;
    stage2_nan <= stage1_nan;
    stage2_infinite <= stage1_infinite;
    stage2_infinite_sign <= stage1_infinite_sign;
  end

  // STAGE 3: NORMALISE
  logic [4:0]  leading_zeros;
  logic [26:0] normalised;

  part_normalise #(
    .WIDTH      (27),
    .COUNT_BITS (5)
  ) u_normalise (
    .value  (stage2_sum[26:0]),
    .count  (leading_zeros),
    .normal (normalised)
  );

  logic        stage3_clk;
  logic [26:0] stage3_normal;
  logic [9:0]  stage3_exponent;            // signed
  logic        stage3_sign;
  logic        stage3_subtract;
  logic        stage3_nan;
  logic        stage3_infinite;
  logic        stage3_infinite_sign;

  mxu_clock_gate u_stage3_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    if (stage2_sum[27]) begin
      stage3_normal <= {stage2_sum[27:2], stage2_sum[1] | stage2_sum[0]};
      stage3_exponent <= {2'b00, stage2_exponent} + 10'd1;
    end else begin
      stage3_normal <= normalised;
      stage3_exponent <= {2'b00, stage2_exponent} - {5'd0, leading_zeros};
    end
    stage3_sign <= stage2_sign;
    stage3_subtract <= stage2_subtract;
    stage3_nan <= stage2_nan;
    stage3_infinite <= stage2_infinite;
    stage3_infinite_sign <= stage2_infinite_sign;
  end

  // STAGE 4: ROUND INTO THE ACCUMULATOR
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  rounded_exponent;
  logic [31:0] sum;

  assign round_up = stage3_normal[2] & (stage3_normal[1] | stage3_normal[0] | stage3_normal[3]);
  assign rounded = {1'b0, stage3_normal[25:3]} + {23'd0, round_up};
  assign rounded_exponent = stage3_exponent + {9'd0, rounded[23]};

  // An exact zero from operands of opposite sign is +0.
  always_comb begin
    if (stage3_nan) begin
      sum = 32'h7FC0_0000;
    end else if (stage3_infinite) begin
      sum = {stage3_infinite_sign, 8'hFF, 23'd0};
    end else if (!stage3_normal[26]) begin
      sum = {stage3_sign & ~stage3_subtract, 31'd0};
    end else if (!rounded_exponent[9] && rounded_exponent >= 10'd255) begin
      sum = {stage3_sign, 8'hFF, 23'd0};
    end else if (rounded_exponent[9] || rounded_exponent == 10'd0) begin
      sum = {stage3_sign, 31'd0};
    end else begin
      sum = {stage3_sign, rounded_exponent[7:0], rounded[22:0]};
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_accumulator
    logic        accumulator_clk;

    mxu_clock_gate u_gate (
      .clk         (clk),
      .reset       (reset),
      .enable      (stage_valid[3] & (stage_column[3] == 3'(column))),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk)
    );

    logic [31:0] accumulator;

    always_ff @(posedge accumulator_clk) begin
      accumulator <= sum;
    end

    assign results[column] = accumulator;
  end

  // ROW END
  always_ff @(posedge clk) begin
    if (reset) begin
      row_done <= 1'b0;
    end else begin
      row_done <= stage_valid[3] & (stage_column[3] == 3'(COLUMNS - 1)) & stage_row_end[3];
    end
  end

endmodule
