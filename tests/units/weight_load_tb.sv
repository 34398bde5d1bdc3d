module weight_load_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         started = 1'b0;
  logic         wt_valid = 1'b0;
  logic         wt_last = 1'b0;
  logic         beat_valid = 1'b0;
  logic [255:0] beat_data = '0;
  logic         beat_last = 1'b0;
  logic         tile_release = 1'b0;
  logic         bc_valid = 1'b0;
  logic         bc_tile_end = 1'b0;
  wire          wt_ready;
  wire  [3:0]   west_valid;
  wire  [3:0]   east_valid;
  wire          load_scale;
  wire  [7:0]   load_address;
  wire  [127:0] west_data;
  wire  [127:0] east_data;
  wire  [1:0]   loaded;
  wire          load_buffer;
  wire          compute_buffer;
  wire          compute_loaded;
  wire          wt_early;
  wire          wt_missing;

  top_weight_load dut (
    .clk            (clk),
    .reset          (reset),
    .started        (started),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .tile_release   (tile_release),
    .bc_valid       (bc_valid),
    .bc_tile_end    (bc_tile_end),
    .wt_ready       (wt_ready),
    .west_valid     (west_valid),
    .east_valid     (east_valid),
    .load_scale     (load_scale),
    .load_address   (load_address),
    .west_data      (west_data),
    .east_data      (east_data),
    .loaded         (loaded),
    .load_buffer    (load_buffer),
    .compute_buffer (compute_buffer),
    .compute_loaded (compute_loaded),
    .wt_early       (wt_early),
    .wt_missing     (wt_missing)
  );

  always #0.625 clk = ~clk;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("FAIL: %s", message);
  endfunction

  // PORT REGISTER
  // A beat on the pins is taken at an edge at which wt_ready is high, and is
  // in the port register until the next edge. Its index within its tile
  // follows the beats taken.
  int taken = 0;
  int index = 0;
  int source_index = 0;
  int cycle_count = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    beat_valid <= wt_valid & wt_ready;
    beat_last <= wt_last;
    if (wt_valid & wt_ready) begin
      beat_data <= {128'(source_index) + 128'h8000, 128'(source_index)};
      taken <= taken + 1;
    end
  end

  // ROW BUSES
  // Beat b of a tile: weight row b[7:0] of partitions b[9:8] and b[9:8] + 4,
  // then half s[0] of scale word s[5:1] of partitions s[7:6] and s[7:6] + 4,
  // with s = b - 1,024.
  always @(negedge clk) begin
    if (!reset && beat_valid) begin
      int part;
      int address;
      bit scale;
      scale = index >= 1024;
      part = scale ? (index - 1024) / 64 : index / 256;
      address = scale ? (index - 1024) % 64 : index % 256;
      if (west_valid !== 4'(1 << part) || east_valid !== west_valid || load_scale !== scale
          || load_address !== 8'(address))
        fail($sformatf("beat %0d goes to %b %b, scale %b address %0d", index, west_valid, east_valid, load_scale,
                       load_address));
      if (west_data !== beat_data[127:0] || east_data !== beat_data[255:128])
        fail($sformatf("beat %0d carries other data", index));
      index = index == 1279 ? 0 : index + 1;
    end
    if (!reset && !beat_valid && west_valid !== 4'd0)
      fail($sformatf("a row bus is valid without a beat (cycle %0d)", cycle_count));
  end

  // DRIVE
  // wt_valid stays high until the beats asked for are taken, as a source
  // without gaps does.
  task automatic send(input int beats, input int last_beat = 1279);
    int sent;
    sent = 0;
    while (sent < beats) begin
      @(negedge clk);
      wt_valid = 1'b1;
      wt_last = source_index % 1280 == last_beat;
      @(posedge clk);
      if (wt_ready) begin
        sent++;
        source_index++;
      end
    end
    @(negedge clk);
    wt_valid = 1'b0;
    wt_last = 1'b0;
  endtask

  task automatic release_buffer();
    @(negedge clk);
    bc_valid = 1'b1;
    bc_tile_end = 1'b1;
    tile_release = 1'b1;
    @(negedge clk);
    bc_valid = 1'b0;
    bc_tile_end = 1'b0;
    tile_release = 1'b0;
  endtask

  // READY
  // Low cycles of wt_ready while a load runs, and where they fall.
  int low_cycles = 0;
  int low_after [$];
  bit counting = 1'b0;

  always @(posedge clk)
    if (counting && !wt_ready) begin
      low_cycles++;
      low_after.push_back(taken);
    end

  initial begin
    repeat (8) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);
    started = 1'b1;
    repeat (2) @(negedge clk);
    if (wt_ready !== 1'b1 || loaded !== 2'b00)
      fail($sformatf("after reset wt_ready is %b and loaded %b", wt_ready, loaded));

    // Two tiles back to back into free buffers, with no low cycle between
    // the first beat and the last.
    counting = 1'b1;
    send(2560);
    counting = 1'b0;
    if (low_cycles != 0)
      fail($sformatf("wt_ready was low in %0d cycles of two back-to-back tiles, first after %0d beats", low_cycles,
                     low_after[0]));
    repeat (4) @(negedge clk);
    if (loaded !== 2'b11 || wt_ready !== 1'b0)
      fail($sformatf("after two tiles loaded is %b and wt_ready %b", loaded, wt_ready));

    // freeing buffer 0 opens the port again
    release_buffer();
    repeat (8) @(negedge clk);
    if (loaded !== 2'b10 || wt_ready !== 1'b1 || load_buffer !== 1'b0 || compute_buffer !== 1'b1)
      fail($sformatf("after the release loaded is %b, wt_ready %b, load buffer %b, compute buffer %b", loaded,
                     wt_ready, load_buffer, compute_buffer));

    // A third tile into buffer 0 while buffer 1 is loaded, with a pause
    // before its last beat. wt_ready falls for the one cycle after beat 1,278
    // is taken.
    low_cycles = 0;
    low_after.delete();
    counting = 1'b1;
    send(1279);
    repeat (3) @(negedge clk);
    counting = 1'b0;
    if (low_cycles != 1 || low_after[0] != 3839)
      fail($sformatf("wt_ready was low in %0d cycles of the third tile before its last beat", low_cycles));
    send(1);
    repeat (4) @(negedge clk);
    if (loaded !== 2'b11 || wt_ready !== 1'b0)
      fail($sformatf("after the third tile loaded is %b and wt_ready %b", loaded, wt_ready));

    // malformed loads: wt_last early, then missing
    release_buffer();
    repeat (8) @(negedge clk);
    release_buffer();
    repeat (8) @(negedge clk);
    fork
      send(1280, 700);
      begin
        bit early_seen;
        early_seen = 1'b0;
        repeat (1400) begin
          @(negedge clk);
          early_seen |= wt_early;
        end
        if (!early_seen)
          fail("wt_early never rose");
      end
    join
    release_buffer();
    repeat (8) @(negedge clk);
    fork
      send(1280, 2000);
      begin
        bit missing_seen;
        missing_seen = 1'b0;
        repeat (1400) begin
          @(negedge clk);
          missing_seen |= wt_missing;
        end
        if (!missing_seen)
          fail("wt_missing never rose");
      end
    join

    if (errors == 0)
      $display("WEIGHT LOAD PASS: %0d beats", taken);
    else
      $display("WEIGHT LOAD FAIL: %0d errors", errors);
    if (errors != 0)
      $fatal(1, "weight load test failed");
    $finish;
  end

  initial begin
    #20000;
    $display("WEIGHT LOAD FAIL: watchdog");
    $fatal(1, "weight load test timed out");
  end

endmodule
