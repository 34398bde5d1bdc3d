// Proof model of the 128x64 weight macro, which keeps only its pins.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  assign rd_out = '0;
endmodule
