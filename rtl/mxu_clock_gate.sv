// Clock gate wrapper around the kit's integrated clock gate cell.
module mxu_clock_gate (
  input  logic clk,
  input  logic reset,            // synchronous reset of the gated registers' domain
  input  logic enable,
  input  logic test_enable,      // scan_en
  output logic gated_clk
);

  // Reset opens the gate, so every register behind it sees its reset.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
