module scale_store_writes (
  input logic         reset,
  input logic         write_valid,
  input logic         write_buffer,
  input logic [5:0]   write_address,
  input logic [127:0] write_data,
  input logic         read_valid,
  input logic [5:0]   read_address
);

  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  wire [159:0] word_design;
  wire [159:0] word_mutant;

  part_scale_store_design design_copy (
    .clk(clk), .reset(reset), .scan_en(1'b0), .write_valid(write_valid), .write_buffer(write_buffer),
    .write_address(write_address), .write_data(write_data), .read_valid(read_valid), .read_address(read_address),
    .scale_word(word_design)
  );

  part_scale_store_mutant mutant_copy (
    .clk(clk), .reset(reset), .scan_en(1'b0), .write_valid(write_valid), .write_buffer(write_buffer),
    .write_address(write_address), .write_data(write_data), .read_valid(read_valid), .read_address(read_address),
    .scale_word(word_mutant)
  );

  // ENVIRONMENT
  // Inputs change with the rising edge. Group ends, and with them the reads,
  // are eight cycles apart or more, and the partition's load and read
  // registers are low in reset.
  always @($global_clock)
    if (!$rose(clk))
      assume ($stable(reset) && $stable(write_valid) && $stable(write_buffer) && $stable(write_address)
              && $stable(write_data) && $stable(read_valid) && $stable(read_address));

  logic [4:0] cycles = 0;
  logic       was_reset = 1'b0;
  logic [3:0] since_read = 4'd15;

  always_ff @(posedge clk) begin
    if (cycles != 5'd31) cycles <= cycles + 5'd1;
    was_reset <= reset;
    since_read <= read_valid ? 4'd0 : since_read == 4'd15 ? since_read : since_read + 4'd1;
  end

  always @* begin
    if (cycles < 5'd8) assume (reset);
    if (was_reset) assume (!read_valid && !write_valid);
    if (read_valid) assume (since_read >= 4'd7);
  end

  // MACRO PINS
  // Connected by the proof script to both copies' macros.
  (* keep *) wire         design_enable;
  (* keep *) wire         design_write;
  (* keep *) wire [5:0]   design_address;
  (* keep *) wire [255:0] design_data;
  (* keep *) wire         mutant_enable;
  (* keep *) wire         mutant_write;
  (* keep *) wire [5:0]   mutant_address;
  (* keep *) wire [255:0] mutant_data;
  (* keep *) wire [255:0] no_read = '0;

  // The design's last write since the last reset.
  logic         written = 1'b0;
  logic [5:0]   last_address;
  logic [255:0] last_data;

  always_ff @(posedge clk)
    if (reset) begin
      written <= 1'b0;
    end else if (design_enable && design_write) begin
      written <= 1'b1;
      last_address <= design_address;
      last_data <= design_data;
    end

  // Both copies read alike, the mutant makes every write of the design, and
  // any other write repeats the design's last one or comes before the
  // design's first write since the reset.
  always @*
    if (cycles >= 5'd2) begin
      assert ((design_enable && !design_write) == (mutant_enable && !mutant_write));
      if (design_enable && !design_write) assert (mutant_address == design_address);
      if (design_enable && design_write)
        assert (mutant_enable && mutant_write && mutant_address == design_address && mutant_data == design_data);
      if (mutant_enable && mutant_write && !(design_enable && design_write) && written)
        assert (mutant_address == last_address && mutant_data == last_data);
    end

endmodule
