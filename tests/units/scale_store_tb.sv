module scale_store_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         write_valid = 1'b0;
  logic         write_buffer = 1'b0;
  logic [5:0]   write_address = '0;
  logic [127:0] write_data = '0;
  logic         read_valid = 1'b0;
  logic [5:0]   read_address = '0;
  wire  [159:0] scale_word;

  part_scale_store dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .write_valid   (write_valid),
    .write_buffer  (write_buffer),
    .write_address (write_address),
    .write_data    (write_data),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .scale_word    (scale_word)
  );

  always #0.625 clk = ~clk;

  // SENT WORDS
  logic [159:0] sent [64];                   // columns as the read port gives them
  bit           written [64];
  int           errors = 0;
  int           checked = 0;
  logic [31:0]  random_state = 32'h5CA1_E0D5;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [127:0] random_half();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  function automatic logic [79:0] half_columns(input logic [127:0] half);
    logic [79:0] columns;
    for (int column = 0; column < 4; column++)
      columns[20*column +: 20] = half[32*column +: 20];
    return columns;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("FAIL: %s", message);
  endfunction

  // DRIVE
  // One slot is one clock cycle. Inputs change at the falling edge and are
  // taken at the next rising edge.
  string read_label = "";

  task automatic slot(input bit write, input logic [5:0] word, input bit half, input logic [127:0] data,
                      input bit read, input logic [5:0] read_word, input string label = "");
    @(negedge clk);
    write_valid = write;
    write_buffer = word[5];
    write_address = {word[4:0], half};
    write_data = data;
    read_valid = read;
    read_address = read_word;
    read_label = label;
  endtask

  task automatic idle(input int count);
    repeat (count)
      slot(1'b0, '0, 1'b0, '0, 1'b0, '0);
  endtask

  // READ CHECK
  // The read register holds the word from the second rising edge after the read.
  logic         pending_read [2] = '{1'b0, 1'b0};
  logic [5:0]   pending_word [2];
  string        pending_what [2];

  always @(posedge clk) begin
    pending_read[1] <= pending_read[0];
    pending_word[1] <= pending_word[0];
    pending_what[1] <= pending_what[0];
    pending_read[0] <= read_valid & ~reset;
    pending_word[0] <= read_address;
    pending_what[0] <= read_label;
  end

  always @(negedge clk)
    if (pending_read[1]) begin
      if (!written[pending_word[1]])
        fail($sformatf("%s: address %0d was never written", pending_what[1], pending_word[1]));
      for (int column = 0; column < 8; column++) begin
        checked++;
        if (scale_word[20*column +: 20] !== sent[pending_word[1]][20*column +: 20])
          fail($sformatf("%s: address %0d column %0d reads %05h, sent %05h", pending_what[1], pending_word[1], column,
                         scale_word[20*column +: 20], sent[pending_word[1]][20*column +: 20]));
      end
    end

  // Two words back to back, low and high halves on consecutive cycles. A read
  // may take the port in the cycle after the first high half (read_early) or
  // after the second (read_late).
  task automatic word_pair(input logic [5:0] first, input logic [5:0] second, input bit read_early,
                           input bit read_late, input logic [5:0] read_word);
    logic [127:0] halves [4];
    foreach (halves[index])
      halves[index] = random_half();
    sent[first] = {half_columns(halves[1]), half_columns(halves[0])};
    sent[second] = {half_columns(halves[3]), half_columns(halves[2])};
    written[first] = 1'b1;
    written[second] = 1'b1;

    slot(1'b1, first, 1'b0, halves[0], 1'b0, '0);
    slot(1'b1, first, 1'b1, halves[1], 1'b0, '0);
    slot(1'b1, second, 1'b0, halves[2], read_early, read_word, "read after the first high half");
    slot(1'b1, second, 1'b1, halves[3], 1'b0, '0);
    slot(1'b0, '0, 1'b0, '0, read_late, read_word, "read after the second high half");
    idle(4);
  endtask

  // MAIN
  initial begin
    logic [127:0] low;
    logic [127:0] high;

    idle(6);
    @(negedge clk);
    reset = 1'b0;
    idle(2);

    // a word in an idle port, read during the pairs below
    low = random_half();
    high = random_half();
    sent[6'd63] = {half_columns(high), half_columns(low)};
    written[6'd63] = 1'b1;
    slot(1'b1, 6'd63, 1'b0, low, 1'b0, '0);
    slot(1'b1, 6'd63, 1'b1, high, 1'b0, '0);
    idle(4);

    // READS AMONG THE HALVES
    word_pair(6'd0, 6'd1, 1'b1, 1'b0, 6'd63);
    word_pair(6'd34, 6'd35, 1'b0, 1'b1, 6'd63);
    word_pair(6'd12, 6'd13, 1'b1, 1'b1, 6'd63);
    word_pair(6'd44, 6'd45, 1'b1, 1'b0, 6'd0);
    word_pair(6'd30, 6'd31, 1'b1, 1'b1, 6'd35);

    // READ BACK
    for (int word = 0; word < 64; word++)
      if (written[word])
        slot(1'b0, '0, 1'b0, '0, 1'b1, word[5:0], "read back");
    idle(4);

    if (errors == 0)
      $display("SCALE STORE PASS: %0d columns compared", checked);
    else
      $display("SCALE STORE FAIL: %0d of %0d columns differ", errors, checked);
    if (errors != 0)
      $fatal(1, "scale store test failed");
    $finish;
  end

  initial begin
    #5000;
    $display("SCALE STORE FAIL: watchdog");
    $fatal(1, "scale store test timed out");
  end

endmodule
