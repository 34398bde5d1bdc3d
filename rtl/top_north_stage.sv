// North channel stage of one half: the weight-row bus to its four partitions.
module top_north_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   load_valid,         // one-hot over the half's partitions
  input  logic         load_scale,
  input  logic         load_buffer,
  input  logic [7:0]   load_address,
  input  logic [127:0] load_data,
  output logic [3:0]   wl_valid,
  output logic         wl_scale,
  output logic         wl_buf,
  output logic [7:0]   wl_addr,
  output logic [127:0] wl_data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      wl_valid <= '0;
    end else begin
      wl_valid <= load_valid;
    end
  end

  logic bus_clk;

  mxu_clock_gate u_bus_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (|load_valid),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    wl_scale <= load_scale;
    wl_buf <= load_buffer;
    wl_addr <= load_address;
    wl_data <= load_data;
  end

endmodule
