module weight_store_enable (
  input logic         reset,
  input logic         read_valid,
  input logic         read_buffer,
  input logic [7:0]   read_address,
  input logic         read_load,
  input logic         write_valid,
  input logic         write_buffer,
  input logic [7:0]   write_address,
  input logic [127:0] write_data
);

  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  wire [127:0] read_data_design;
  wire [127:0] read_data_mutant;

  part_weight_store_design design_copy (
    .clk(clk), .reset(reset), .scan_en(1'b0), .read_valid(read_valid), .read_buffer(read_buffer),
    .read_address(read_address), .read_load(read_load), .write_valid(write_valid), .write_buffer(write_buffer),
    .write_address(write_address), .write_data(write_data), .read_data(read_data_design)
  );

  part_weight_store_mutant mutant_copy (
    .clk(clk), .reset(reset), .scan_en(1'b0), .read_valid(read_valid), .read_buffer(read_buffer),
    .read_address(read_address), .read_load(read_load), .write_valid(write_valid), .write_buffer(write_buffer),
    .write_address(write_address), .write_data(write_data), .read_data(read_data_mutant)
  );

  // MACRO PINS
  // Connected by the proof script to the eight macros of both copies, macro
  // 4 * buffer + 2 * depth + half.
  (* keep *) wire [7:0]       enable_design;
  (* keep *) wire [7:0]       write_design;
  (* keep *) wire [7:0][6:0]  address_design;
  (* keep *) wire [7:0][63:0] data_design;
  (* keep *) wire [7:0]       enable_mutant;
  (* keep *) wire [7:0]       write_mutant;
  (* keep *) wire [7:0][6:0]  address_mutant;
  (* keep *) wire [7:0][63:0] data_mutant;

  // Both copies write the same words to the same places, and every read of
  // the design is made by the mutant too, at the same address.
  always @*
    for (int macro = 0; macro < 8; macro++) begin
      assert ((enable_design[macro] & write_design[macro]) == (enable_mutant[macro] & write_mutant[macro]));
      if (enable_design[macro] && write_design[macro])
        assert (address_mutant[macro] == address_design[macro] && data_mutant[macro] == data_design[macro]);
      if (enable_design[macro] && !write_design[macro])
        assert (enable_mutant[macro] && !write_mutant[macro] && address_mutant[macro] == address_design[macro]);
    end

endmodule
