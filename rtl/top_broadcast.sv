// Broadcast register, which also accumulates the group sum.
module top_broadcast (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             aligned_valid,
  input  logic [3:0][11:0] aligned_value,
  input  logic [13:0]      aligned_beat_sum,
  input  logic [7:0]       aligned_exponent,
  input  logic             aligned_special,
  input  logic             aligned_group_first,
  input  logic             aligned_group_last,
  input  logic             aligned_row_last,
  input  logic             aligned_tile_end,
  output logic             bc_valid,
  output logic [47:0]      bc_act,
  output logic [7:0]       bc_exp,
  output logic [18:0]      bc_gsum,        // complete on the group's last beat
  output logic             bc_group_last,
  output logic             bc_row_last,
  output logic             bc_tile_end,
  output logic             bc_special
);

  always_ff @(posedge clk) begin
    if (reset) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= aligned_valid;
    end
  end

  // GROUP SUM
  logic [18:0] running_sum;
  logic [18:0] group_sum;

  assign running_sum = aligned_group_first ? 19'd0 : bc_gsum;
  assign group_sum = running_sum + {{5{aligned_beat_sum[13]}}, aligned_beat_sum};

  // DATA
  logic data_clk;

  mxu_clock_gate u_data_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (aligned_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bc_act <= aligned_value;
    bc_exp <= aligned_exponent;
    bc_gsum <= group_sum;
    bc_group_last <= aligned_group_last;
    bc_row_last <= aligned_row_last;
    bc_tile_end <= aligned_tile_end;
    bc_special <= aligned_special;
  end

  // CHECKS
  logic group_end;

  assign group_end = bc_valid & bc_group_last;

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

  group_ends_apart : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) group_end |-> !($past(group_end, 1) || $past(group_end, 2)
      || $past(group_end, 3) || $past(group_end, 4) || $past(group_end, 5) || $past(group_end, 6) || $past(group_end, 7))
  );

endmodule
