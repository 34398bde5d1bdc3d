module accumulate_row_done (
  input logic        reset,
  input logic        product_valid,
  input logic [2:0]  product_column,
  input logic        product_first,
  input logic        product_row_end,
  input logic [31:0] product,
  input logic        pr_rd,
  input logic [1:0]  pr_pair,
  input logic        pr_release
);

  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  wire             row_done_design;
  wire             row_done_mutant;
  wire [7:0][31:0] results_design;
  wire [7:0][31:0] results_mutant;
  wire             pr_valid_design;
  wire             pr_valid_mutant;
  wire [63:0]      pr_data_design;
  wire [63:0]      pr_data_mutant;

  part_accumulate_design design_accumulate (
    .clk(clk), .reset(reset), .scan_en(1'b0), .product_valid(product_valid), .product_column(product_column),
    .product_first(product_first), .product_row_end(product_row_end), .product(product),
    .row_done(row_done_design), .results(results_design)
  );

  part_results_design design_results (
    .clk(clk), .reset(reset), .scan_en(1'b0), .row_done(row_done_design), .results(results_design), .pr_rd(pr_rd),
    .pr_pair(pr_pair), .pr_release(pr_release), .pr_valid(pr_valid_design), .pr_data(pr_data_design)
  );

  part_accumulate_mutant mutant_accumulate (
    .clk(clk), .reset(reset), .scan_en(1'b0), .product_valid(product_valid), .product_column(product_column),
    .product_first(product_first), .product_row_end(product_row_end), .product(product),
    .row_done(row_done_mutant), .results(results_mutant)
  );

  part_results_mutant mutant_results (
    .clk(clk), .reset(reset), .scan_en(1'b0), .row_done(row_done_mutant), .results(results_mutant), .pr_rd(pr_rd),
    .pr_pair(pr_pair), .pr_release(pr_release), .pr_valid(pr_valid_mutant), .pr_data(pr_data_mutant)
  );

  // ENVIRONMENT
  // Inputs change with the rising edge. The partition's reset lasts eight
  // cycles or more, and it starts in reset.
  logic first_step = 1'b1;

  always @($global_clock)
    first_step <= 1'b0;

  always @($global_clock)
    if (!first_step && !$rose(clk))
      assume ($stable(reset) && $stable(product_valid) && $stable(product_column) && $stable(product_first)
              && $stable(product_row_end) && $stable(product) && $stable(pr_rd) && $stable(pr_pair)
              && $stable(pr_release));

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
  // Connected by the proof script to both copies: the accumulator's stage
  // registers and the result buffer's state.
  (* keep *) wire [163:0] stages_design;
  (* keep *) wire [163:0] stages_mutant;
  (* keep *) wire [5:0]   buffer_design;
  (* keep *) wire [5:0]   buffer_mutant;
  (* keep *) wire [511:0] entries_design;
  (* keep *) wire [511:0] entries_mutant;

  // Only row_done may differ, in the cycle after the first edge of a reset,
  // which the result buffer spends in reset.
  always @*
    if (cycles >= 4'd2) begin
      assert (stages_design == stages_mutant && results_design == results_mutant);
      assert (buffer_design == buffer_mutant && entries_design == entries_mutant);
      if (!(reset && reset_edges == 4'd1)) assert (row_done_design == row_done_mutant);
      assert (pr_valid_design == pr_valid_mutant && pr_data_design == pr_data_mutant);
    end

endmodule
