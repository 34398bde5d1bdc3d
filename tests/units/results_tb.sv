module results_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic              clk = 1'b0;
  logic              reset = 1'b1;
  logic              row_done = 1'b0;
  logic [7:0][31:0]  results = '0;
  logic              pr_rd = 1'b0;
  logic [1:0]        pr_pair = '0;
  logic              pr_release = 1'b0;
  wire               pr_valid;
  wire  [63:0]       pr_data;

  part_results dut (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (1'b0),
    .row_done   (row_done),
    .results    (results),
    .pr_rd      (pr_rd),
    .pr_pair    (pr_pair),
    .pr_release (pr_release),
    .pr_valid   (pr_valid),
    .pr_data    (pr_data)
  );

  always #0.625 clk = ~clk;

  int          errors = 0;
  int          reads = 0;
  logic [31:0] random_state = 32'h2E5B_1A7C;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("FAIL: %s", message);
  endfunction

  // EXPECTED BUFFER
  // Finished rows in order, the port register's request one edge behind
  // the pins, and the read data that the last taken read shows.
  logic [7:0][31:0] held [2];
  int               held_rows = 0;
  logic             request_read = 1'b0;
  logic [1:0]       request_pair = '0;
  logic             request_release = 1'b0;
  logic [63:0]      expected_data = '0;
  bit               data_known = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      held_rows = 0;
      request_read = 1'b0;
      request_release = 1'b0;
      expected_data = '0;
      data_known = 1'b1;
    end else begin
      if (request_read && held_rows != 0) begin
        expected_data = {held[0][{request_pair, 1'b1}], held[0][{request_pair, 1'b0}]};
        reads++;
        if (request_release) begin
          held[0] = held[1];
          held_rows--;
        end
      end
      if (row_done) begin
        held[held_rows] = results;
        held_rows++;
      end
      request_read = pr_rd;
      request_pair = pr_pair;
      request_release = pr_release;
    end
  end

  int checked_cycles = 0;

  always @(negedge clk) begin
    if (data_known) begin
      checked_cycles++;
      if (pr_valid !== (held_rows != 0))
        fail($sformatf("pr_valid is %b with %0d finished rows (cycle %0d)", pr_valid, held_rows, checked_cycles));
      if (pr_data !== expected_data)
        fail($sformatf("pr_data is %h, expected %h (cycle %0d)", pr_data, expected_data, checked_cycles));
    end
  end

  // DRIVE
  // Inputs change at the falling edge. A third row never finishes before
  // one is released, as the top's issue rule keeps it.
  task automatic cycle(input bit done, input bit read, input logic [1:0] pair, input bit free);
    @(negedge clk);
    row_done = done;
    if (done)
      for (int column = 0; column < 8; column++)
        results[column] = next_random();
    pr_rd = read;
    pr_pair = pair;
    pr_release = free;
  endtask

  task automatic read_row(input bit free);
    for (int pair = 0; pair < 4; pair++)
      cycle(1'b0, 1'b1, pair[1:0], free && pair == 3);
  endtask

  initial begin
    repeat (8) cycle(1'b0, 1'b0, 2'd0, 1'b0);
    @(negedge clk);
    reset = 1'b0;

    // nothing finished: pr_valid stays low and a read is dropped
    repeat (4) cycle(1'b0, 1'b0, 2'd0, 1'b0);
    cycle(1'b0, 1'b1, 2'd2, 1'b1);
    repeat (3) cycle(1'b0, 1'b0, 2'd0, 1'b0);

    // one row, read and released
    cycle(1'b1, 1'b0, 2'd0, 1'b0);
    repeat (3) cycle(1'b0, 1'b0, 2'd0, 1'b0);
    read_row(1'b1);
    repeat (3) cycle(1'b0, 1'b0, 2'd0, 1'b0);

    // two rows, the second finishing during the reads of the first
    cycle(1'b1, 1'b0, 2'd0, 1'b0);
    cycle(1'b0, 1'b1, 2'd0, 1'b0);
    cycle(1'b1, 1'b1, 2'd1, 1'b0);
    cycle(1'b0, 1'b1, 2'd2, 1'b0);
    cycle(1'b0, 1'b1, 2'd3, 1'b1);
    read_row(1'b0);
    read_row(1'b1);
    repeat (3) cycle(1'b0, 1'b0, 2'd0, 1'b0);

    // a row finishing in the cycle that releases the other
    cycle(1'b1, 1'b0, 2'd0, 1'b0);
    cycle(1'b1, 1'b0, 2'd0, 1'b0);
    cycle(1'b0, 1'b1, 2'd3, 1'b1);
    cycle(1'b1, 1'b0, 2'd0, 1'b0);
    read_row(1'b1);
    read_row(1'b1);
    repeat (3) cycle(1'b0, 1'b0, 2'd0, 1'b0);

    // random traffic within the two-row rule
    for (int step = 0; step < 400; step++) begin
      logic [31:0] bits;
      @(negedge clk);
      bits = next_random();
      row_done = bits[2:0] == 3'd0 && held_rows < 2;
      if (row_done)
        for (int column = 0; column < 8; column++)
          results[column] = next_random();
      pr_rd = bits[4];
      pr_pair = bits[6:5];
      pr_release = bits[8:7] == 2'd0;
    end
    repeat (4) cycle(1'b0, 1'b1, 2'd0, 1'b1);

    // a reset with a row held
    cycle(1'b1, 1'b0, 2'd0, 1'b0);
    repeat (2) cycle(1'b0, 1'b0, 2'd0, 1'b0);
    @(negedge clk);
    reset = 1'b1;
    repeat (8) cycle(1'b0, 1'b0, 2'd0, 1'b0);
    @(negedge clk);
    reset = 1'b0;
    repeat (4) cycle(1'b0, 1'b0, 2'd0, 1'b0);

    if (errors == 0)
      $display("RESULTS PASS: %0d reads, %0d cycles compared", reads, checked_cycles);
    else
      $display("RESULTS FAIL: %0d errors", errors);
    if (errors != 0)
      $fatal(1, "result buffer test failed");
    $finish;
  end

  initial begin
    #5000;
    $display("RESULTS FAIL: watchdog");
    $fatal(1, "result buffer test timed out");
  end

endmodule
