module result_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 640;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        res_ready = 1'b0;
  wire         res_valid;
  wire  [63:0] res_data;
  wire         res_last;
  logic        head_valid = 1'b0;
  logic [63:0] head_data = '0;
  logic        head_last = 1'b0;
  wire         pop;
  wire         row_done;
  wire         nonfinite_taken;

  top_result_port dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .res_ready       (res_ready),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_last        (res_last),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_last       (head_last),
    .pop             (pop),
    .row_done        (row_done),
    .nonfinite_taken (nonfinite_taken)
  );

  always #0.625 clk = ~clk;

  int          errors = 0;
  logic [31:0] random_state = 32'h3E51_7B09;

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

  // RESULT BEATS
  // Rows of 32 beats. Some FP32 values have an exponent field of 255, and
  // some of 254, which is finite.
  logic [63:0] beat_data [BEATS];
  int          queued = 0;
  int          taken = 0;

  function automatic logic [31:0] random_value();
    logic [31:0] value;
    logic [3:0] kind;
    value = next_random();
    kind = 4'(next_random());
    if (kind == 4'd0)
      value[30:23] = 8'hFF;
    else if (kind == 4'd1)
      value[30:23] = 8'hFE;
    return value;
  endfunction

  function automatic bit nonfinite(input logic [63:0] data);
    return data[62:55] == 8'hFF || data[30:23] == 8'hFF;
  endfunction

  initial
    for (int beat = 0; beat < BEATS; beat++)
      beat_data[beat] = {random_value(), random_value()};

  // COLLECTOR QUEUE
  // The head is the next beat not yet popped, offered in random cycles.
  int  popped = 0;
  bit  offer = 1'b0;

  always @(posedge clk)
    if (!reset && pop)
      popped <= popped + 1;

  always @(negedge clk) begin
    offer = next_random() % 4 != 0;
    head_valid = !reset && offer && popped < queued;
    head_data = head_valid ? beat_data[popped] : next_random();
    head_last = head_valid ? popped % 32 == 31 : next_random() % 2 == 1;
    res_ready = next_random() % 3 != 0;
  end

  // PORT CHECKS
  // A beat stays on the port until it is taken, beats leave in order, and
  // res_last is set only on a row's last beat. Row ends and non-finite beats
  // are reported in the cycle after the edge that takes them.
  bit   in_reset_edges = 1'b0;
  bit   last_taken = 1'b0;
  bit   last_was_row_end = 1'b0;
  bit   last_nonfinite = 1'b0;
  int   rows = 0;
  int   nonfinite_beats = 0;

  always @(posedge clk) begin
    last_taken = 1'b0;
    if (!reset && res_valid && res_ready) begin
      last_taken = 1'b1;
      last_was_row_end = res_last;
      last_nonfinite = nonfinite(res_data);
      if (taken >= queued)
        fail("a beat was taken that was never queued");
      else if (res_data !== beat_data[taken] || res_last !== (taken % 32 == 31))
        fail($sformatf("beat %0d is %h last %b, expected %h last %b", taken, res_data, res_last, beat_data[taken],
                       taken % 32 == 31));
      taken++;
    end
    in_reset_edges = in_reset_edges | reset;
  end

  always @(negedge clk) begin
    if (in_reset_edges && res_last && !res_valid)
      fail("res_last is high while res_valid is low");
    if (reset && in_reset_edges && res_valid)
      fail("res_valid is high in reset");
    if (!reset) begin
      if (row_done !== (last_taken && last_was_row_end))
        fail($sformatf("row_done is %b after beat %0d", row_done, taken - 1));
      if (nonfinite_taken !== (last_taken && last_nonfinite))
        fail($sformatf("nonfinite_taken is %b after beat %0d", nonfinite_taken, taken - 1));
      rows += int'(row_done);
      nonfinite_beats += int'(nonfinite_taken);
    end
  end

  // MAIN
  initial begin
    repeat (8) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    queued = BEATS / 2;
    wait (taken == BEATS / 2);
    repeat (4) @(posedge clk);

    // a reset, after which the queue starts afresh
    @(negedge clk);
    reset = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    popped = BEATS / 2;
    taken = BEATS / 2;
    reset = 1'b0;
    queued = BEATS;
    wait (taken == BEATS);
    repeat (4) @(posedge clk);

    if (rows != BEATS / 32 || nonfinite_beats == 0)
      fail($sformatf("%0d rows and %0d non-finite beats counted", rows, nonfinite_beats));
    if (errors == 0)
      $display("RESULT PORT PASS: %0d beats, %0d rows, %0d non-finite beats", taken, rows, nonfinite_beats);
    else
      $display("RESULT PORT FAIL: %0d errors", errors);
    if (errors != 0)
      $fatal(1, "result port test failed");
    $finish;
  end

  initial begin
    #20000;
    $display("RESULT PORT FAIL: watchdog");
    $fatal(1, "result port test timed out");
  end

endmodule
