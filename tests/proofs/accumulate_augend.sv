module accumulate_augend (
  input logic        reset,
  input logic        product_valid,
  input logic [2:0]  product_column,
  input logic        product_first,
  input logic        product_row_end,
  input logic [31:0] product
);

  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  wire            row_done_design;
  wire            row_done_mutant;
  wire [7:0][31:0] results_design;
  wire [7:0][31:0] results_mutant;

  part_accumulate_design design_copy (
    .clk(clk), .reset(reset), .scan_en(1'b0), .product_valid(product_valid), .product_column(product_column),
    .product_first(product_first), .product_row_end(product_row_end), .product(product),
    .row_done(row_done_design), .results(results_design)
  );

  part_accumulate_mutant mutant_copy (
    .clk(clk), .reset(reset), .scan_en(1'b0), .product_valid(product_valid), .product_column(product_column),
    .product_first(product_first), .product_row_end(product_row_end), .product(product),
    .row_done(row_done_mutant), .results(results_mutant)
  );

  // ENVIRONMENT
  // Inputs change with the rising edge.
  logic first_step = 1'b1;

  always @($global_clock)
    first_step <= 1'b0;

  always @($global_clock)
    if (!first_step && !$rose(clk))
      assume ($stable(reset) && $stable(product_valid) && $stable(product_column) && $stable(product_first)
              && $stable(product_row_end) && $stable(product));

  // STAGE REGISTERS
  // Connected by the proof script to both copies. The infinity flag and its
  // sign may differ only where the NaN flag overrides them, and every other
  // stage register agrees.
  (* keep *) wire [2:0]   nan_design;
  (* keep *) wire [2:0]   nan_mutant;
  (* keep *) wire [2:0]   infinite_design;
  (* keep *) wire [2:0]   infinite_mutant;
  (* keep *) wire [2:0]   sign_design;
  (* keep *) wire [2:0]   sign_mutant;
  (* keep *) wire [139:0] data_design;
  (* keep *) wire [139:0] data_mutant;

  always @* begin
    assert (data_design == data_mutant && nan_design == nan_mutant);
    for (int stage = 0; stage < 3; stage++)
      if (!nan_design[stage])
        assert (infinite_design[stage] == infinite_mutant[stage] && sign_design[stage] == sign_mutant[stage]);
  end

  // OUTPUTS
  logic [1:0] cycles = 0;

  always_ff @(posedge clk)
    if (cycles != 2'd3) cycles <= cycles + 2'd1;

  always @*
    if (cycles == 2'd3) assert (row_done_design == row_done_mutant && results_design == results_mutant);

endmodule
