module ring_node_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        ring_clk = 1'b0;
  logic        ring_reset = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_done = 1'b0;
  logic        ring_in_write = 1'b0;
  logic [5:0]  ring_in_hop = '0;
  logic [3:0]  ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire         ring_out_done;
  wire         ring_out_write;
  wire  [5:0]  ring_out_hop;
  wire  [3:0]  ring_out_addr;
  wire  [31:0] ring_out_data;
  wire         request;
  wire  [3:0]  word_address;
  wire         word_write;
  wire  [31:0] word_data;
  logic        acknowledge = 1'b0;
  logic [31:0] read_data = '0;

  top_ring_node dut (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_done   (ring_in_done),
    .ring_in_write  (ring_in_write),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_done  (ring_out_done),
    .ring_out_write (ring_out_write),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .request        (request),
    .word_address   (word_address),
    .word_write     (word_write),
    .word_data      (word_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data)
  );

  always #5 ring_clk = ~ring_clk;

  int          errors = 0;
  int          packets = 0;
  logic [31:0] random_state = 32'h71A6_0D3E;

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

  typedef struct packed {
    logic        valid;
    logic        done;
    logic        write;
    logic [5:0]  hop;
    logic [3:0]  addr;
    logic [31:0] data;
  } packet_t;

  function automatic packet_t output_packet();
    return {ring_out_valid, ring_out_done, ring_out_write, ring_out_hop, ring_out_addr, ring_out_data};
  endfunction

  // DRIVE
  // A packet is presented for one ring cycle, changing after the rising edge.
  task automatic present(input packet_t packet);
    @(posedge ring_clk);
    #1;
    {ring_in_valid, ring_in_done, ring_in_write, ring_in_hop, ring_in_addr, ring_in_data} = packet;
  endtask

  task automatic idle(input int count);
    repeat (count)
      present({1'b0, next_random() % 2 == 1, next_random() % 2 == 1, 6'(next_random()), 4'(next_random()),
               next_random()});
  endtask

  // The packet one ring cycle after the one presented.
  task automatic expect_next(input packet_t expected, input string what);
    @(posedge ring_clk);
    #1;
    {ring_in_valid, ring_in_done, ring_in_write, ring_in_hop, ring_in_addr, ring_in_data} = '0;
    @(posedge ring_clk);
    #1;
    packets++;
    if (output_packet() !== expected)
      fail($sformatf("%s: out %h, expected %h", what, output_packet(), expected));
  endtask

  // CORE SIDE
  // The core answers a request some cycles later and holds the answer until
  // the request falls.
  logic [31:0] core_answer = '0;
  int          core_delay = 3;

  initial begin
    forever begin
      @(posedge request);
      repeat (core_delay) @(posedge ring_clk);
      #2;
      read_data = core_answer;
      acknowledge = 1'b1;
      @(negedge request);
      repeat (2) @(posedge ring_clk);
      #2;
      acknowledge = 1'b0;
    end
  end

  // RESET
  // The ring stage and the output registers are cleared from the second edge
  // of a ring reset on, whatever the inputs hold.
  int reset_edges = 0;

  always @(posedge ring_clk) begin
    reset_edges <= ring_reset ? reset_edges + 1 : 0;
    #1;
    if (ring_reset && reset_edges >= 2 && output_packet() !== '0)
      fail($sformatf("ring reset edge %0d: out %h, expected a cleared stage", reset_edges + 1, output_packet()));
  end

  task automatic ring_reset_pulse(input int cycles);
    @(posedge ring_clk);
    #1;
    ring_reset = 1'b1;
    idle(cycles);
    @(posedge ring_clk);
    #1;
    ring_reset = 1'b0;
  endtask

  // MAIN
  initial begin
    packet_t packet;
    packet_t expected;

    idle(6);
    @(posedge ring_clk);
    #1;
    ring_reset = 1'b0;
    idle(4);

    // packets for other tiles and returning packets pass with one cycle's delay
    for (int trial = 0; trial < 20; trial++) begin
      packet = {1'b1, trial % 3 == 0, next_random() % 2 == 1, 6'(1 + next_random() % 63), 4'(next_random()),
                next_random()};
      expected = packet;
      if (!packet.done)
        expected.hop = packet.hop - 6'd1;
      present(packet);
      expect_next(expected, $sformatf("passed packet %0d", trial));
      idle(1);
    end

    // an access for this tile: taken off the ring, made, and answered
    for (int trial = 0; trial < 6; trial++) begin
      logic [31:0] data;
      logic [3:0] address;
      bit write;
      data = next_random();
      address = 4'(next_random());
      write = trial % 2 == 1;
      core_answer = write ? data : next_random();
      core_delay = 1 + trial;
      present({1'b1, 1'b0, write, 6'd0, address, data});
      @(posedge ring_clk);
      #1;
      {ring_in_valid, ring_in_done, ring_in_write, ring_in_hop, ring_in_addr, ring_in_data} = '0;
      @(posedge ring_clk);
      #1;
      if (ring_out_valid !== 1'b0)
        fail($sformatf("access %0d was passed on", trial));
      if (request !== 1'b1 || word_address !== address || word_write !== write || word_data !== data)
        fail($sformatf("access %0d: request %b word %h %b %h", trial, request, word_address, word_write, word_data));

      // a second access while this one is open passes unchanged
      packet = {1'b1, 1'b0, 1'b0, 6'd0, 4'(next_random()), next_random()};
      present(packet);
      expect_next(packet, $sformatf("access %0d, second access", trial));

      // the answer, once the acknowledge has crossed
      begin
        int waited;
        @(posedge ring_clk);
        #1;
        waited = 1;
        while (!ring_out_valid && waited < 12) begin
          @(posedge ring_clk);
          #1;
          waited++;
        end
        expected = {1'b1, 1'b1, write, 6'd0, address, core_answer};
        packets++;
        if (output_packet() !== expected)
          fail($sformatf("access %0d answer: out %h, expected %h", trial, output_packet(), expected));
      end
      idle(6);
    end

    // ring resets of different lengths, with and without an open access
    ring_reset_pulse(4);
    idle(3);
    present({1'b1, 1'b0, 1'b1, 6'd0, 4'h4, 32'h1234_5678});
    idle(1);
    ring_reset_pulse(6);
    idle(10);

    if (errors == 0)
      $display("RING NODE PASS: %0d packets compared", packets);
    else
      $display("RING NODE FAIL: %0d errors", errors);
    if (errors != 0)
      $fatal(1, "ring node test failed");
    $finish;
  end

  initial begin
    #20000;
    $display("RING NODE FAIL: watchdog");
    $fatal(1, "ring node test timed out");
  end

endmodule
