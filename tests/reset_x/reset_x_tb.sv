// Testbench that takes the top from unknown through its shortest resets, idle cycles and one ring read.
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 0.3;          // keeps ring edges off the core clock's edges
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int ACTED_EDGE = 3;             // the internal reset has acted at this edge after the fall
  localparam int READY_LOW_AFTER_RISE = 5;
  localparam int IDLE_CYCLES = 400;
  localparam int ANSWER_CYCLES = 16;         // ring cycles allowed for the answer
  localparam logic [3:0] ADDR_STATUS = 4'h1;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic wt_valid = 1'b0;
  wire wt_ready;
  logic [255:0] wt_data = '0;
  logic wt_last = 1'b0;
  logic act_valid = 1'b0;
  wire act_ready;
  logic [63:0] act_data = '0;
  logic act_last = 1'b0;
  logic act_tile_end = 1'b0;
  wire res_valid;
  logic res_ready = 1'b1;
  wire [63:0] res_data;
  wire res_last;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_done = 1'b0;
  logic ring_in_write = 1'b0;
  logic [5:0] ring_in_hop = '0;
  logic [3:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_done;
  wire ring_out_write;
  wire [5:0] ring_out_hop;
  wire [3:0] ring_out_addr;
  wire [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [148:0] scan_in = '0;
  wire [148:0] scan_out;

  mxu_top dut (.*);

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // EDGE COUNTS
  // Edges are counted from each reset's fall at time 0, and from its rise.
  int core_edge = 0;
  int core_edge_after_rise = -1;
  int ring_edge = 0;
  int ring_edge_after_rise = -1;

  always @(posedge clk) begin
    core_edge++;
    if (core_edge_after_rise >= 0) core_edge_after_rise++;
  end

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_edge_after_rise >= 0) ring_edge_after_rise++;
  end

  // CHECKS
  int failures = 0;
  bit reported[string];
  bit started_unknown = 1'b0;
  bit idle = 1'b0;

  task automatic fail(string name, string message);
    failures++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $error("%s %s at %0t ps, core edge %0d, ring edge %0d after the falls", name, message, $time,
             core_edge, ring_edge);
    end
  endtask

  task automatic known(string name, logic [148:0] value, int width = 1);
    string bits = "";
    if (!$isunknown(value)) return;
    for (int index = 0; index < width && width > 1; index++)
      if ($isunknown(value[index])) bits = {bits, $sformatf(" %0d", index)};
    fail(name, width > 1 ? {"is unknown in bits", bits} : "is unknown");
  endtask

  // Outputs change at rising edges, so they are sampled at falling ones.
  always @(negedge clk) begin
    if (core_edge < ACTED_EDGE && $isunknown({wt_ready, act_ready, res_valid})) started_unknown = 1'b1;
    if (core_edge >= ACTED_EDGE) begin
      known("wt_ready", wt_ready);
      known("act_ready", act_ready);
      known("res_valid", res_valid);
      known("res_last", res_last);
      if (core_edge_after_rise < READY_LOW_AFTER_RISE) begin
        if (wt_ready !== 1'b0) fail("wt_ready", "is not 0 during the core reset");
        if (act_ready !== 1'b0) fail("act_ready", "is not 0 during the core reset");
        if (res_valid !== 1'b0) fail("res_valid", "is not 0 during the core reset");
      end
      if (idle && res_valid !== 1'b0) fail("res_valid", "rises with no rows");
    end
    if (ring_edge >= ACTED_EDGE) begin
      known("ring_out_valid", ring_out_valid);
      known("ring_out_done", ring_out_done);
      if (idle && ring_out_valid !== 1'b0) fail("ring_out_valid", "rises with no packet");
    end
  end

  // STIMULUS
  logic [31:0] answer;
  bit answered = 1'b0;

  initial begin
    // Every input holds a known value from the start, and both resets are
    // low from time 0, as at power-up, so the design never runs unreset.
    fork
      begin
        #(CORE_RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
        core_edge_after_rise = 0;
      end
      begin
        #(RING_RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
        ring_edge_after_rise = 0;
      end
    join
    idle = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    idle = 1'b0;
    // scan_out is a test output, whose value with scan_mode low is left open
    // by the specification: a chain may end on a register without a reset.
    @(negedge clk);

    // RING READ
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_done = 1'b0;
    ring_in_write = 1'b0;
    ring_in_hop = 6'd0;
    ring_in_addr = ADDR_STATUS;
    ring_in_data = 32'h0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_addr = '0;
    for (int cycle = 0; cycle < ANSWER_CYCLES && !answered; cycle++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        answered = 1'b1;
        answer = ring_out_data;
        if (ring_out_done !== 1'b1 || ring_out_write !== 1'b0 || ring_out_hop !== 6'd0
            || ring_out_addr !== ADDR_STATUS)
          fail("ring answer", $sformatf("has done %b, write %b, hop %0d, address %h", ring_out_done,
               ring_out_write, ring_out_hop, ring_out_addr));
        if ($isunknown(ring_out_data)) fail("ring_out_data", $sformatf("of the answer is %h", ring_out_data));
        else if (ring_out_data !== STATUS_AFTER_RESET)
          fail("ring_out_data", $sformatf("of the answer is %h, not %h", ring_out_data, STATUS_AFTER_RESET));
      end
    end
    if (!answered) fail("ring answer", $sformatf("did not come within %0d ring cycles", ANSWER_CYCLES));
    repeat (4) @(negedge ring_clk);

    // VERDICT
    // A run whose outputs were known before any reset proves nothing about
    // the reset, so it fails too.
    if (!started_unknown) fail("start", "no control output was unknown before the reset");
    if (failures == 0) begin
      $display("RESET-X PASS: outputs known from core edge %0d and ring edge %0d after the falls, %0d idle cycles, %s",
               ACTED_EDGE, ACTED_EDGE, IDLE_CYCLES, $sformatf("STATUS read %h", answer));
      $finish;
    end
    $display("RESET-X FAIL: %0d failed checks, on %s", failures, failed_names());
    $fatal(1, "reset from unknown failed");
  end

  function automatic string failed_names();
    string names = "";
    foreach (reported[name]) names = {names, names == "" ? "" : ", ", name};
    return names;
  endfunction

endmodule
