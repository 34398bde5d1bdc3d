// South channel stage of one half: broadcast, partition reset and the result read path.
module top_south_stage (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            bc_valid_in,
  input  logic [47:0]     bc_act_in,
  input  logic [7:0]      bc_exp_in,
  input  logic [18:0]     bc_gsum_in,
  input  logic            bc_group_last_in,
  input  logic            bc_row_last_in,
  input  logic            bc_tile_end_in,
  input  logic            bc_special_in,
  output logic            bc_valid,
  output logic [47:0]     bc_act,
  output logic [7:0]      bc_exp,
  output logic [18:0]     bc_gsum,
  output logic            bc_group_last,
  output logic            bc_row_last,
  output logic            bc_tile_end,
  output logic            bc_special,

  output logic            part_rst_n,

  input  logic [3:0]      request_read,       // one-hot over the half's partitions
  input  logic [1:0]      request_pair,
  input  logic            request_release,
  output logic [3:0]      pr_rd,
  output logic [1:0]      pr_pair,
  output logic            pr_release,

  input  logic [3:0]      pr_valid,
  input  logic [3:0][63:0] pr_data,
  output logic [3:0]      row_ready,
  output logic            return_valid,
  output logic [63:0]     return_data
);

  // PARTITION RESET
  always_ff @(posedge clk) begin
    part_rst_n <= ~reset;
  end

  // BROADCAST
  always_ff @(posedge clk) begin
    if (reset) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= bc_valid_in;
    end
  end

  logic broadcast_clk;

  mxu_clock_gate u_broadcast_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (bc_valid_in),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    bc_act <= bc_act_in;
    bc_exp <= bc_exp_in;
    bc_gsum <= bc_gsum_in;
    bc_group_last <= bc_group_last_in;
    bc_row_last <= bc_row_last_in;
    bc_tile_end <= bc_tile_end_in;
    bc_special <= bc_special_in;
  end

  // READ REQUESTS
  logic [3:0] read_taken;        // the partition's port register holds this read
  logic [3:0] read_answered;     // its pr_data holds the answer

  always_ff @(posedge clk) begin
    if (reset) begin
      pr_rd <= '0;
      pr_pair <= '0;
      pr_release <= 1'b0;
      read_taken <= '0;
      read_answered <= '0;
      row_ready <= '0;
    end else begin
      pr_rd <= request_read;
      pr_pair <= request_pair;
      pr_release <= request_release;
      read_taken <= pr_rd;
      read_answered <= read_taken;
      row_ready <= pr_valid;
    end
  end

  // RETURN DATA
  logic [63:0] answer;

  always_comb begin
    answer = '0;
    for (int part = 0; part < 4; part++) begin
      answer = answer | ({64{read_answered[part]}} & pr_data[part]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= |read_answered;
    end
  end

  logic return_clk;

  mxu_clock_gate u_return_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (|read_answered),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= answer;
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

  one_read_at_a_time : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) $onehot0(read_answered)
  );

endmodule
