module rescale_stage2 (
  input logic              reset,
  input logic              load,
  input logic              load_row_end,
  input logic [7:0][23:0]  partials,
  input logic [159:0]      scale_word,
  input logic [18:0]       group_sum,
  input logic [7:0]        group_exponent,
  input logic              group_special
);

  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  wire        valid_design;
  wire [2:0]  column_design;
  wire        first_design;
  wire        row_end_design;
  wire [31:0] product_design;
  wire        valid_mutant;
  wire [2:0]  column_mutant;
  wire        first_mutant;
  wire        row_end_mutant;
  wire [31:0] product_mutant;

  part_rescale_design design_copy (
    .clk(clk), .reset(reset), .scan_en(1'b0), .load(load), .load_row_end(load_row_end), .partials(partials),
    .scale_word(scale_word), .group_sum(group_sum), .group_exponent(group_exponent), .group_special(group_special),
    .product_valid(valid_design), .product_column(column_design), .product_first(first_design),
    .product_row_end(row_end_design), .product(product_design)
  );

  part_rescale_mutant mutant_copy (
    .clk(clk), .reset(reset), .scan_en(1'b0), .load(load), .load_row_end(load_row_end), .partials(partials),
    .scale_word(scale_word), .group_sum(group_sum), .group_exponent(group_exponent), .group_special(group_special),
    .product_valid(valid_mutant), .product_column(column_mutant), .product_first(first_mutant),
    .product_row_end(row_end_mutant), .product(product_mutant)
  );

  // ENVIRONMENT
  // Inputs change with the rising edge. The partition's reset lasts eight
  // cycles or more, and it starts in reset.
  logic first_step = 1'b1;

  always @($global_clock)
    first_step <= 1'b0;

  always @($global_clock)
    if (!first_step && !$rose(clk))
      assume ($stable(reset) && $stable(load) && $stable(load_row_end) && $stable(partials) && $stable(scale_word)
              && $stable(group_sum) && $stable(group_exponent) && $stable(group_special));

  logic [3:0] cycles = 0;
  logic [3:0] reset_edges = 0;

  always_ff @(posedge clk) begin
    if (cycles != 4'd15) cycles <= cycles + 4'd1;
    reset_edges <= !reset ? 4'd0 : reset_edges == 4'd15 ? reset_edges : reset_edges + 4'd1;
  end

  always @* begin
    if (cycles < 4'd8) assume (reset);
    if (reset_edges != 4'd0 && reset_edges < 4'd8) assume (reset);
  end

  // STAGE REGISTERS
  // The proof script drives the mutant's control and stage 1 registers from
  // the design's, since the rescale_column proof shows that this mutant
  // leaves them unchanged, and connects these wires to both copies.
  (* keep *) wire [3:0]  stage_valid;
  (* keep *) wire [45:0] stage2_design;
  (* keep *) wire [45:0] stage2_mutant;
  (* keep *) wire [45:0] stage3_design;
  (* keep *) wire [45:0] stage3_mutant;

  // Stage 2 holds the same value in both after an edge at which the design
  // loads it. Stage 3 and the product may differ only in the first edges of
  // a reset, which open every clock gate, until the reset has flushed them.
  logic stage2_loaded = 1'b0;
  logic flushed;

  always_ff @(posedge clk)
    stage2_loaded <= stage_valid[0] | reset;

  assign flushed = !(reset && reset_edges < 4'd6);

  always @*
    if (cycles >= 4'd6 && flushed) begin
      if (stage2_loaded) assert (stage2_design == stage2_mutant);
      assert (stage3_design == stage3_mutant && product_design == product_mutant);
    end

  always @*
    if (cycles >= 4'd3)
      assert (valid_design == valid_mutant && column_design == column_mutant && first_design == first_mutant
              && row_end_design == row_end_mutant);

endmodule
