// Scale and zero-point memory for both weight buffers, with the word assembly for its single port.
module part_scale_store (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           write_valid,      // a scale half in the load port register
  input  logic           write_buffer,
  input  logic [5:0]     write_address,    // group and half
  input  logic [127:0]   write_data,
  input  logic           read_valid,       // scale address register holds a group's last beat
  input  logic [5:0]     read_address,
  output logic [8*20-1:0] scale_word       // column c in bits 20c+19:20c
);

  // Bits 31:20 of every column are unused, so only 20 bits a column are kept and
  // the macro is written with zeros there.

  // LOW HALF
  logic       low_clk;
  logic       low_arrives;
  logic [79:0] low_half;

  assign low_arrives = write_valid & ~write_address[0];

  mxu_clock_gate u_low_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (low_arrives),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    for (int column = 0; column < 4; column++) begin
      low_half[20*column +: 20] <= write_data[32*column +: 20];
    end
  end

  // WRITE REGISTER
  logic         word_clk;
  logic         word_arrives;
  logic [159:0] word_data;
  logic [5:0]   word_address;
  logic         word_pending;
  logic         word_write;

  assign word_arrives = write_valid & write_address[0];

  // Reads always win the port, and the word waits at most one cycle for a free one.
  assign word_write = word_pending & ~read_valid;

  mxu_clock_gate u_word_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (word_arrives),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data[79:0] <= low_half;
    for (int column = 0; column < 4; column++) begin
      word_data[80 + 20*column +: 20] <= write_data[32*column +: 20];
    end
    word_address <= {write_buffer, write_address[5:1]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_pending <= 1'b0;
    end else begin
      word_pending <= word_arrives | (word_pending & ~word_write);
    end
  end

  // MACRO
  logic [255:0] macro_write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] macro_read_data;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    macro_write_data = '0;
    for (int column = 0; column < 8; column++) begin
      macro_write_data[32*column +: 20] = word_data[20*column +: 20];
    end
  end

  mxu_sram_64x256 u_sram (
    .clk        (clk),
    .enable     (read_valid | word_pending),
    .write      (word_write),
    .address    (read_valid ? read_address : word_address),
    .write_data (macro_write_data),
    .read_data  (macro_read_data)
  );

  // READ REGISTER
  logic read_taken;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= read_valid;
    end
  end

  mxu_clock_gate u_read_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int column = 0; column < 8; column++) begin
      scale_word[20*column +: 20] <= macro_read_data[32*column +: 20];
    end
  end

  // ASSERTIONS
  // The checks start once a reset has been held for four cycles, because the
  // state before it is unknown in a simulation that starts from random values,
  // and a shorter pulse does not clear every pipeline stage that they compare.
  logic [2:0] reset_cycles = 3'd0;
  logic       checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset && reset_cycles == 3'd4) begin
      checking <= 1'b1;
    end
  end

  // A complete word is written before the next one is assembled over it.
  word_kept : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) word_arrives |-> !(word_pending && !word_write)
  );

endmodule
