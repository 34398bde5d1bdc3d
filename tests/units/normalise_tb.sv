module normalise_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // The accumulator's and the rescale unit's widths
  logic [26:0] sum_value = '0;
  wire  [4:0]  sum_count;
  wire  [26:0] sum_normal;
  logic [33:0] product_value = '0;
  wire  [5:0]  product_count;
  wire  [33:0] product_normal;

  part_normalise #(
    .WIDTH      (27),
    .COUNT_BITS (5)
  ) sum_dut (
    .value  (sum_value),
    .count  (sum_count),
    .normal (sum_normal)
  );

  part_normalise #(
    .WIDTH      (34),
    .COUNT_BITS (6)
  ) product_dut (
    .value  (product_value),
    .count  (product_count),
    .normal (product_normal)
  );

  int          errors = 0;
  int          checked = 0;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("FAIL: %s", message);
  endfunction

  // Every position of the leading one, with random bits below it, and zero.
  initial begin
    for (int top = -1; top < 34; top++) begin
      for (int trial = 0; trial < 8; trial++) begin
        logic [63:0] bits;
        logic [63:0] below;
        int zeros;
        bits = next_random();
        below = top > 0 ? bits & ((64'd1 << top) - 64'd1) : 64'd0;

        if (top < 27) begin
          sum_value = top < 0 ? 27'd0 : 27'((64'd1 << top) | below);
          zeros = top < 0 ? 27 : 26 - top;
          #1;
          checked++;
          if (sum_count !== 5'(zeros) || sum_normal !== 27'(sum_value << zeros))
            fail($sformatf("27 bits, %h: count %0d normal %h, expected %0d %h", sum_value, sum_count, sum_normal,
                           zeros, 27'(sum_value << zeros)));
        end

        product_value = top < 0 ? 34'd0 : 34'((64'd1 << top) | below);
        zeros = top < 0 ? 34 : 33 - top;
        #1;
        checked++;
        if (product_count !== 6'(zeros) || product_normal !== 34'(product_value << zeros))
          fail($sformatf("34 bits, %h: count %0d normal %h, expected %0d %h", product_value, product_count,
                         product_normal, zeros, 34'(product_value << zeros)));
      end
    end

    if (errors == 0)
      $display("NORMALISE PASS: %0d words", checked);
    else
      $display("NORMALISE FAIL: %0d of %0d words differ", errors, checked);
    if (errors != 0)
      $fatal(1, "normalise test failed");
    $finish;
  end

endmodule
