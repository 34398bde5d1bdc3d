// Reset synchroniser: an asynchronous active-low pin to a synchronous active-high reset.
module mxu_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  input  logic scan_en,
  output logic reset,
  output logic pin_reset               // the synchronised pin alone, without the scan override
);

  logic first_stage;
  logic second_stage;

  // The pin is sampled as data, because ASAP7's scan flop has no asynchronous reset.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_pin;
    second_stage <= first_stage;
  end

  // Scan holds the reset inactive only while it shifts. In capture the
  // synchroniser's second stage, loaded by the chain, drives it, so that the
  // reset's branches and the reset inputs of the flops are tested as well.
  assign reset = ~second_stage & ~(scan_mode & scan_en);
  assign pin_reset = ~second_stage;

endmodule
