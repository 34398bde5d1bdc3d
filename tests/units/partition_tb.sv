module partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         wl_valid = 1'b0;
  logic         wl_scale = 1'b0;
  logic         wl_buf = 1'b0;
  logic [7:0]   wl_addr = '0;
  logic [127:0] wl_data = '0;
  logic         bc_valid = 1'b0;
  logic [47:0]  bc_act = '0;
  logic [7:0]   bc_exp = '0;
  logic [18:0]  bc_gsum = '0;
  logic         bc_group_last = 1'b0;
  logic         bc_row_last = 1'b0;
  logic         bc_tile_end = 1'b0;
  logic         bc_special = 1'b0;
  wire          pr_valid;
  logic         pr_rd = 1'b0;
  logic [1:0]   pr_pair = '0;
  logic         pr_release = 1'b0;
  wire  [63:0]  pr_data;
  wire  [15:0]  scan_out;

  mxu_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .wl_valid      (wl_valid),
    .wl_scale      (wl_scale),
    .wl_buf        (wl_buf),
    .wl_addr       (wl_addr),
    .wl_data       (wl_data),
    .bc_valid      (bc_valid),
    .bc_act        (bc_act),
    .bc_exp        (bc_exp),
    .bc_gsum       (bc_gsum),
    .bc_group_last (bc_group_last),
    .bc_row_last   (bc_row_last),
    .bc_tile_end   (bc_tile_end),
    .bc_special    (bc_special),
    .pr_valid      (pr_valid),
    .pr_rd         (pr_rd),
    .pr_pair       (pr_pair),
    .pr_release    (pr_release),
    .pr_data       (pr_data)
  );

  always #0.625 clk = ~clk;

  int errors = 0;
  int compared = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("FAIL: %s", message);
  endfunction

  // FP32 of a small non-negative integer, exact
  function automatic logic [31:0] float_of(input int value);
    int top;
    if (value == 0)
      return 32'd0;
    top = 0;
    for (int bit_index = 0; bit_index < 31; bit_index++)
      if (value >= (1 << bit_index))
        top = bit_index;
    return {1'b0, 8'(127 + top), 23'((value << (23 - top)) & 32'h7F_FFFF)};
  endfunction

  // LOAD PORT
  task automatic load(input bit scale, input bit buffer, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    wl_valid = 1'b1;
    wl_scale = scale;
    wl_buf = buffer;
    wl_addr = address;
    wl_data = data;
    @(negedge clk);
    wl_valid = 1'b0;
  endtask

  // Every column's scale and zero-point, the same for every group.
  task automatic load_scales(input bit buffer, input logic [15:0] scale, input logic [3:0] zero_point);
    for (int group = 0; group < 32; group++)
      for (int half = 0; half < 2; half++)
        load(1'b1, buffer, {2'b00, 5'(group), 1'(half)}, {4{12'd0, zero_point, scale}});
  endtask

  // Weight w_c of column c at every K position: nibble c of each 32-bit lane.
  task automatic load_weights(input bit buffer, input logic [31:0] lane);
    for (int row = 0; row < 256; row++)
      load(1'b0, buffer, 8'(row), {4{lane}});
  endtask

  // BROADCAST
  // One row of one group of 32: eight beats of four activations of 1 at
  // exponent 137, so the group sum is 32.
  task automatic one_group_row(input bit tile_end);
    for (int beat = 0; beat < 8; beat++) begin
      @(negedge clk);
      bc_valid = 1'b1;
      bc_act = {4{12'd1}};
      bc_exp = 8'd137;
      bc_gsum = 19'd32;
      bc_group_last = beat == 7;
      bc_row_last = beat == 7;
      bc_tile_end = tile_end && beat == 7;
      bc_special = 1'b0;
    end
    @(negedge clk);
    bc_valid = 1'b0;
    bc_group_last = 1'b0;
    bc_row_last = 1'b0;
    bc_tile_end = 1'b0;
  endtask

  // RESULT READ
  // A read taken at edge Q shows its columns from edge Q + 1.
  task automatic read_row(input logic [31:0] expected [8], input string what);
    int waited;
    waited = 0;
    while (pr_valid !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (pr_valid !== 1'b1)
      fail($sformatf("%s: no result", what));
    for (int pair = 0; pair < 4; pair++) begin
      @(negedge clk);
      pr_rd = 1'b1;
      pr_pair = 2'(pair);
      pr_release = pair == 3;
      @(negedge clk);
      pr_rd = 1'b0;
      pr_release = 1'b0;
      @(negedge clk);
      compared += 2;
      if (pr_data !== {expected[2 * pair + 1], expected[2 * pair]})
        fail($sformatf("%s, columns %0d and %0d: %h, expected %h", what, 2 * pair, 2 * pair + 1, pr_data,
                       {expected[2 * pair + 1], expected[2 * pair]}));
    end
  endtask

  // MAIN
  initial begin
    logic [31:0] expected [8];

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Buffer 0 with its scales written before its weights. Scale 1.0 and
    // zero-point 1, weights c + 1: y = 32(c + 1) - 32 = 32c.
    load_scales(1'b0, 16'h3C00, 4'd1);
    load_weights(1'b0, 32'h8765_4321);
    one_group_row(1'b1);
    for (int column = 0; column < 8; column++)
      expected[column] = float_of(32 * column);
    read_row(expected, "buffer 0, scales first");

    // Buffer 1 in the top's order, weights first. Scale 2.0 and zero-point
    // 0, weights 8 - c: the product is 64(8 - c).
    load_weights(1'b1, 32'h1234_5678);
    load_scales(1'b1, 16'h4000, 4'd0);
    one_group_row(1'b0);
    for (int column = 0; column < 8; column++)
      expected[column] = float_of(64 * (8 - column));
    read_row(expected, "buffer 1, weights first");

    if (errors == 0)
      $display("PARTITION PASS: %0d columns compared", compared);
    else
      $display("PARTITION FAIL: %0d errors", errors);
    if (errors != 0)
      $fatal(1, "partition test failed");
    $finish;
  end

  initial begin
    #5000;
    $display("PARTITION FAIL: watchdog");
    $fatal(1, "partition test timed out");
  end

endmodule
