module scale_store_read (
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

  // MACRO PINS
  // Connected by the proof script to both copies' macros, which must see the
  // same accesses.
  (* keep *) wire         design_enable;
  (* keep *) wire         design_write;
  (* keep *) wire [5:0]   design_address;
  (* keep *) wire [255:0] design_data;
  (* keep *) wire         mutant_enable;
  (* keep *) wire         mutant_write;
  (* keep *) wire [5:0]   mutant_address;
  (* keep *) wire [255:0] mutant_data;

  // One read port serves both copies. A read gives any word, the same to
  // both, and the port holds it until the next read.
  (* anyseq *) logic [255:0] any_word;
  (* keep *) logic [255:0] shared_read;

  always @(posedge clk)
    if (design_enable && !design_write)
      shared_read <= any_word;

  // ENVIRONMENT
  // Inputs change with the rising edge. The partition starts in reset, its
  // resets last eight cycles or more, its load and read registers are low in
  // reset, and group ends, with them the reads, are eight cycles apart or
  // more.
  always @($global_clock)
    if (!$rose(clk))
      assume ($stable(reset) && $stable(write_valid) && $stable(write_buffer) && $stable(write_address)
              && $stable(write_data) && $stable(read_valid) && $stable(read_address));

  logic [4:0] cycles = 0;
  logic [3:0] reset_edges = 0;
  logic       was_reset = 1'b0;
  logic [3:0] since_read = 4'd15;

  always_ff @(posedge clk) begin
    if (cycles != 5'd31) cycles <= cycles + 5'd1;
    reset_edges <= !reset ? 4'd0 : reset_edges == 4'd15 ? reset_edges : reset_edges + 4'd1;
    was_reset <= reset;
    since_read <= read_valid ? 4'd0 : since_read == 4'd15 ? since_read : since_read + 4'd1;
  end

  always @* begin
    if (cycles < 5'd8) assume (reset);
    if (reset_edges != 4'd0 && reset_edges < 4'd8) assume (reset);
    if (was_reset) assume (!read_valid && !write_valid);
    if (read_valid) assume (since_read >= 4'd7);
  end

  // RESCALE HOLDING REGISTER
  // The rescale unit takes the scale word five cycles after the read, when
  // its group reaches stage_group_end[6].
  logic [5:0]   read_history = '0;
  logic [159:0] sampled_design = '0;
  logic [159:0] sampled_mutant = '0;

  always_ff @(posedge clk) begin
    read_history <= {read_history[4:0], read_valid};
    if (read_history[4]) begin
      sampled_design <= word_design;
      sampled_mutant <= word_mutant;
    end
  end

  always @* begin
    if (cycles >= 5'd2) begin
      assert (mutant_enable == design_enable);
      if (design_enable) assert (mutant_write == design_write && mutant_address == design_address);
      if (design_enable && design_write) assert (mutant_data == design_data);
    end
    if (cycles >= 5'd9) assert (sampled_design == sampled_mutant);
  end

endmodule
