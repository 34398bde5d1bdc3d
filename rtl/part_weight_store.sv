// Double-buffered weight memory of 256 rows of 128 bits, each buffer two macros deep and two wide.
module part_weight_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         read_valid,          // read address register holds a beat
  input  logic         read_buffer,
  input  logic [7:0]   read_address,
  input  logic         read_load,           // macro data of the last read is out
  input  logic         write_valid,
  input  logic         write_buffer,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // MACROS
  logic [1:0][1:0][127:0] macro_data;      // buffer, depth bank

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic       read_here;
    logic       write_here;
    logic [6:0] address;

    assign read_here = read_valid & (read_buffer == buffer[0]);
    assign write_here = write_valid & (write_buffer == buffer[0]);
    assign address = read_here ? read_address[6:0] : write_address[6:0];

    for (genvar depth = 0; depth < 2; depth++) begin : g_depth
      logic enable;
      logic write;

      assign enable = (read_here & (read_address[7] == depth[0])) | (write_here & (write_address[7] == depth[0]));
      assign write = write_here & ~read_here;

      for (genvar half = 0; half < 2; half++) begin : g_half
        mxu_sram_128x64 u_sram (
          .clk        (clk),
          .enable     (enable),
          .write      (write),
          .address    (address),
          .write_data (write_data[64*half +: 64]),
          .read_data  (macro_data[buffer][depth][64*half +: 64])
        );
      end
    end
  end

  // BANK SELECT
  logic select_buffer;
  logic select_depth;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_buffer <= 1'b0;
      select_depth <= 1'b0;
    end else begin
      select_buffer <= read_buffer;
      select_depth <= read_address[7];
    end
  end

  // READ REGISTER
  logic read_clk;

  mxu_clock_gate u_read_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data[select_buffer][select_depth];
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

  // The load side keeps off the buffer that rows are reading.
  read_write_apart : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) !(read_valid && write_valid && read_buffer == write_buffer)
  );

endmodule
