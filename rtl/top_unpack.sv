// Activation unpacker: row framing and sign, exponent and significand of each element.
module top_unpack (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [3:0]      config_value,   // CONFIG 3:0
  input  logic            beat_valid,
  input  logic [63:0]     beat_data,
  input  logic            beat_last,
  input  logic            beat_tile_end,
  input  logic            beat_first,
  input  logic [7:0]      beat_index,
  output logic            unpacked_valid,
  output logic [3:0]      unpacked_sign,
  output logic [3:0][7:0] unpacked_exponent,
  output logic [3:0][7:0] unpacked_significand,
  output logic            unpacked_special,
  output logic            unpacked_group_first,
  output logic            unpacked_group_last,
  output logic            unpacked_row_last,
  output logic            unpacked_tile_end,
  output logic            unpacked_short,       // last beat of a group of fewer than eight beats
  output logic            row_long,
  output logic            group_short
);

  // ROW SETTINGS
  // Format and group size are sampled on a row's first beat and held for the row.
  logic [3:0] row_config;
  logic [3:0] held_config;
  logic [1:0] format;
  logic [4:0] group_mask;

  assign row_config = beat_first ? config_value : held_config;
  assign format = row_config[1:0];

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      held_config <= row_config;
    end
  end

  always_comb begin
    case (row_config[3:2])
      2'd0: group_mask = 5'd7;
      2'd1: group_mask = 5'd15;
      default: group_mask = 5'd31;
    endcase
  end

  // FRAMING
  logic [4:0] place;
  logic       group_full;
  logic       row_full;
  logic       row_end;

  assign place = beat_index[4:0] & group_mask;
  assign group_full = place == group_mask;
  assign row_full = beat_index == 8'd255;
  assign row_end = beat_last | row_full;

  // ELEMENTS
  logic [3:0]      sign;
  logic [3:0][7:0] exponent;
  logic [3:0][7:0] significand;
  logic [3:0]      special;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [15:0] element;
    logic [7:0]  bf16_exponent;
    logic [3:0]  e4m3_exponent;
    logic [4:0]  e5m2_exponent;

    assign element = beat_data[16 * lane +: 16];
    assign bf16_exponent = element[14:7];
    assign e4m3_exponent = element[6:3];
    assign e5m2_exponent = element[6:2];

    always_comb begin
      case (format)
        2'd0: begin
          sign[lane] = element[15];
          special[lane] = &bf16_exponent;
          exponent[lane] = (bf16_exponent == 8'd0) ? 8'd1 : bf16_exponent;
          significand[lane] = {|bf16_exponent, element[6:0]};
        end
        2'd1: begin
          sign[lane] = element[7];
          special[lane] = (&e4m3_exponent) & (&element[2:0]);
          exponent[lane] = (e4m3_exponent == 4'd0) ? 8'd121 : 8'd120 + {4'd0, e4m3_exponent};
          significand[lane] = {|e4m3_exponent, element[2:0], 4'd0};
        end
        default: begin
          sign[lane] = element[7];
          special[lane] = &e5m2_exponent;
          exponent[lane] = (e5m2_exponent == 5'd0) ? 8'd113 : 8'd112 + {3'd0, e5m2_exponent};
          significand[lane] = {|e5m2_exponent, element[1:0], 5'd0};
        end
      endcase
      // Inf and NaN count as zero here and mark the group instead.
      if (special[lane]) begin
        exponent[lane] = 8'd0;
        significand[lane] = 8'd0;
      end
    end
  end

  // UNPACK REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      unpacked_valid <= 1'b0;
      row_long <= 1'b0;
      group_short <= 1'b0;
    end else begin
      unpacked_valid <= beat_valid;
      row_long <= beat_valid & row_full & ~beat_last;
      group_short <= beat_valid & beat_last & ~group_full;
    end
  end

  logic data_clk;

  mxu_clock_gate u_data_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    unpacked_sign <= sign;
    unpacked_exponent <= exponent;
    unpacked_significand <= significand;
    unpacked_special <= |special;
    unpacked_group_first <= place == 5'd0;
    unpacked_group_last <= group_full | row_end;
    unpacked_row_last <= row_end;
    unpacked_tile_end <= beat_last & beat_tile_end;
    unpacked_short <= row_end & (place < 5'd7);
  end

endmodule
