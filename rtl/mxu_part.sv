// One partition of the matrix unit, owning eight output columns and their weight and scale memories.
module mxu_part
  import mxu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [PART_CHAINS-1:0] scan_in,         // chains are stitched in the layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [PART_CHAINS-1:0] scan_out,

  input  logic                   wl_valid,
  input  logic                   wl_scale,
  input  logic                   wl_buf,
  input  logic [7:0]             wl_addr,
  input  logic [127:0]           wl_data,

  input  logic                   bc_valid,
  input  logic [47:0]            bc_act,
  input  logic [7:0]             bc_exp,
  input  logic [18:0]            bc_gsum,
  input  logic                   bc_group_last,
  input  logic                   bc_row_last,
  input  logic                   bc_tile_end,
  input  logic                   bc_special,

  output logic                   pr_valid,
  input  logic                   pr_rd,
  input  logic [1:0]             pr_pair,
  input  logic                   pr_release,
  output logic [63:0]            pr_data
);

  logic reset;

  assign reset = ~rst_n;
  assign scan_out = '0;

  // BROADCAST PORT REGISTER
  logic        beat_valid;
  logic        beat_group_last;
  logic        beat_row_last;
  logic        beat_tile_end;
  logic        beat_special;
  logic [47:0] beat_act;
  logic [7:0]  beat_exponent;
  logic [18:0] beat_group_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_group_last <= 1'b0;
      beat_row_last <= 1'b0;
      beat_tile_end <= 1'b0;
      beat_special <= 1'b0;
    end else begin
      beat_valid <= bc_valid;
      beat_group_last <= bc_group_last;
      beat_row_last <= bc_row_last;
      beat_tile_end <= bc_tile_end;
      beat_special <= bc_special;
    end
  end

  always_ff @(posedge clk) begin
    beat_act <= bc_act;
    beat_exponent <= bc_exp;
    beat_group_sum <= bc_gsum;
  end

  // A row's last beat always closes its group, also when the row ends inside a group.
  logic beat_group_end;
  logic beat_row_end;

  assign beat_group_end = beat_valid & (beat_group_last | beat_row_last);
  assign beat_row_end = beat_valid & beat_row_last;

  // WEIGHT LOAD PORT REGISTER
  logic         load_valid;
  logic         load_scale;
  logic         load_buffer;
  logic [7:0]   load_address;
  logic [127:0] load_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= wl_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_scale <= wl_scale;
    load_buffer <= wl_buf;
    load_address <= wl_addr;
    load_data <= wl_data;
  end

  // BEAT AND GROUP COUNTERS
  logic [7:0] beat_count;
  logic [4:0] group_count;
  logic       compute_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= '0;
      group_count <= '0;
      compute_buffer <= 1'b0;
    end else if (beat_valid) begin
      if (beat_row_last) begin
        beat_count <= '0;
        group_count <= '0;
      end else begin
        beat_count <= beat_count + 8'd1;
        if (beat_group_last) begin
          group_count <= group_count + 5'd1;
        end
      end
      if (beat_row_last & beat_tile_end) begin
        compute_buffer <= ~compute_buffer;
      end
    end
  end

  // READ ADDRESS REGISTERS
  logic       read_valid;
  logic       read_buffer;
  logic [7:0] read_address;
  logic       scale_read;
  logic [5:0] scale_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_buffer <= 1'b0;
      read_address <= '0;
      scale_read <= 1'b0;
      scale_address <= '0;
    end else begin
      read_valid <= beat_valid;
      scale_read <= beat_group_end;
      if (beat_valid) begin
        read_buffer <= compute_buffer;
        read_address <= beat_count;
      end
      if (beat_group_end) begin
        scale_address <= {compute_buffer, group_count};
      end
    end
  end

  // STAGE CONTROL
  // Index n holds the beat that the input register took n edges earlier.
  logic [5:1] stage_valid;
  logic [6:1] stage_group_end;
  logic [6:1] stage_row_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_group_end <= '0;
      stage_row_end <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], beat_valid};
      stage_group_end <= {stage_group_end[5:1], beat_group_end};
      stage_row_end <= {stage_row_end[5:1], beat_row_end};
    end
  end

  // GROUP CAPTURE
  logic        group_clk;
  logic [18:0] group_sum;
  logic [7:0]  group_exponent;
  logic        group_special;

  mxu_clock_gate u_group_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (beat_group_end),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_sum <= beat_group_sum;
    group_exponent <= beat_exponent;
    group_special <= beat_special;
  end

  // WEIGHT BUFFERS
  logic [127:0] weight_row;

  part_weight_store u_weight_store (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_buffer   (read_buffer),
    .read_address  (read_address),
    .read_load     (stage_valid[2]),
    .write_valid   (load_valid & ~load_scale),
    .write_buffer  (load_buffer),
    .write_address (load_address),
    .write_data    (load_data),
    .read_data     (weight_row)
  );

  // SCALE MEMORY
  logic [8*20-1:0] scale_word;

  part_scale_store u_scale_store (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_valid   (load_valid & load_scale),
    .write_buffer  (load_buffer),
    .write_address (load_address[5:0]),
    .write_data    (load_data),
    .read_valid    (scale_read),
    .read_address  (scale_address),
    .scale_word    (scale_word)
  );

  // PRODUCTS AND GROUP PARTIALS
  logic [COLUMNS-1:0][PARTIAL_BITS-1:0] partials;

  part_products u_products (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .act_valid      (beat_valid),
    .act            (beat_act),
    .stage_valid    (stage_valid[5:1]),
    .last_group_end (stage_group_end[5]),
    .weight_row     (weight_row),
    .partials       (partials)
  );

  // RESCALE
  logic        product_valid;
  logic [2:0]  product_column;
  logic        product_first;
  logic        product_row_end;
  logic [31:0] product;

  part_rescale u_rescale (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .load            (stage_group_end[6]),
    .load_row_end    (stage_row_end[6]),
    .partials        (partials),
    .scale_word      (scale_word),
    .group_sum       (group_sum),
    .group_exponent  (group_exponent),
    .group_special   (group_special),
    .product_valid   (product_valid),
    .product_column  (product_column),
    .product_first   (product_first),
    .product_row_end (product_row_end),
    .product         (product)
  );

  // ACCUMULATION
  logic                     row_done;
  logic [COLUMNS-1:0][31:0] row_results;

  part_accumulate u_accumulate (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .product_valid   (product_valid),
    .product_column  (product_column),
    .product_first   (product_first),
    .product_row_end (product_row_end),
    .product         (product),
    .row_done        (row_done),
    .results         (row_results)
  );

  // RESULT BUFFER AND READ PORT
  part_results u_results (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .row_done   (row_done),
    .results    (row_results),
    .pr_rd      (pr_rd),
    .pr_pair    (pr_pair),
    .pr_release (pr_release),
    .pr_valid   (pr_valid),
    .pr_data    (pr_data)
  );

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

  // PIPELINE DEPTH
  // The address register loads on beat_valid, the read register on stage_valid[2]
  // and the column sum register on stage_valid[4].
  read_register_depth : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) stage_valid[2] == $past(beat_valid, 2)
  );

  product_register_depth : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) stage_valid[4] == $past(beat_valid, 4)
  );

endmodule
