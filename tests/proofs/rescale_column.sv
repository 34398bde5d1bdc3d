module rescale_column (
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

  // REGISTERS
  // Connected by the proof script to both copies.
  (* keep *) wire [23:0]     control_design;       // busy, one-hot column, row flags, stage tags but the column
  (* keep *) wire [23:0]     control_mutant;
  (* keep *) wire [2:0]      column_design_register;
  (* keep *) wire [2:0]      column_mutant_register;
  (* keep *) wire [3:0][2:0] stage_column_design;
  (* keep *) wire [3:0][2:0] stage_column_mutant;
  (* keep *) wire [3:0]      stage_valid;
  (* keep *) wire            busy;

  // The mutation reaches only the column and its tags, which must agree
  // while they are valid. The data path is left out: its registers load from
  // the inputs, the holding register and the one-hot column, under enables
  // from busy and the stage tags, so it agrees once these agree.
  always @*
    if (cycles >= 4'd3) begin
      assert (control_design == control_mutant);
      if (busy) assert (column_design_register == column_mutant_register);
      for (int stage = 0; stage < 4; stage++)
        if (stage_valid[stage]) assert (stage_column_design[stage] == stage_column_mutant[stage]);
      assert (valid_design == valid_mutant && first_design == first_mutant && row_end_design == row_end_mutant);
      if (valid_design) assert (column_design == column_mutant);
    end

endmodule
