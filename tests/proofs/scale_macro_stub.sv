// Proof model of the 64x256 scale macro, whose read port the proof wrapper drives.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [255:0] wd_in,
  input  logic        clk,
  input  logic        ce_in,
  input  logic [255:0] shared_read
);
  assign rd_out = shared_read;
endmodule
