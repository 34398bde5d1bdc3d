// Reset synchroniser: an asynchronous active-low pin to a synchronous active-high reset.
module mxu_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // The pin is sampled as data, because ASAP7's scan flop has no asynchronous reset.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_pin;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage & ~scan_mode;

endmodule
