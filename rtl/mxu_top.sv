// Top of the matrix unit, with the shared logic around its eight partitions.
module mxu_top
  import mxu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  wt_valid,
  output logic                  wt_ready,
  input  logic [255:0]          wt_data,
  input  logic                  wt_last,

  input  logic                  act_valid,
  output logic                  act_ready,
  input  logic [63:0]           act_data,
  input  logic                  act_last,
  input  logic                  act_tile_end,

  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [63:0]           res_data,
  output logic                  res_last,

  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  input  logic                  ring_in_done,
  input  logic                  ring_in_write,
  input  logic [5:0]            ring_in_hop,
  input  logic [3:0]            ring_in_addr,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_done,
  output logic                  ring_out_write,
  output logic [5:0]            ring_out_hop,
  output logic [3:0]            ring_out_addr,
  output logic [31:0]           ring_out_data,

  input  logic                  scan_en,
  input  logic                  scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_PORTS-1:0] scan_in,          // the top's own chains are stitched in the layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_PORTS-1:0] scan_out
);

  localparam int PART_SCAN_BITS = PARTITIONS * PART_CHAINS;

  // RESETS
  logic reset;
  logic ring_reset;
  logic pin_reset;
  logic ring_pin_reset;

  mxu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .reset     (reset),
    .pin_reset (pin_reset)
  );

  mxu_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .reset     (ring_reset),
    .pin_reset (ring_pin_reset)
  );

  // PORTS CLOSED IN RESET
  // Each handshake closes as soon as its domain's reset is asserted, so that
  // no transfer is made at an edge at which the logic behind the port is in
  // reset. The gates take the synchroniser without the scan override, which
  // keeps scan_en off the port paths.
  logic wt_ready_open;
  logic act_ready_open;
  logic res_valid_open;
  logic ring_out_valid_open;

  assign wt_ready = wt_ready_open & ~pin_reset;
  assign act_ready = act_ready_open & ~pin_reset;
  assign res_valid = res_valid_open & ~pin_reset;
  assign ring_out_valid = ring_out_valid_open & ~ring_pin_reset;

  assign scan_out[SCAN_PORTS-1:PART_SCAN_BITS] = '0;

  // REGISTERS AND RING
  logic        ring_request;
  logic [3:0]  word_address;
  logic        word_write;
  logic [31:0] word_data;
  logic        ring_acknowledge;
  logic [31:0] ring_read_data;
  logic [3:0]  config_value;
  logic        wt_early;
  logic        wt_missing;
  logic        row_long;
  logic        group_short;
  logic        row_done;
  logic [1:0]  loaded;
  logic        compute_buffer;
  logic        load_buffer;

  top_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_done   (ring_in_done),
    .ring_in_write  (ring_in_write),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid_open),
    .ring_out_done  (ring_out_done),
    .ring_out_write (ring_out_write),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .request        (ring_request),
    .word_address   (word_address),
    .word_write     (word_write),
    .word_data      (word_data),
    .acknowledge    (ring_acknowledge),
    .read_data      (ring_read_data)
  );

  top_registers u_registers (
    .clk            (clk),
    .reset          (reset),
    .request        (ring_request),
    .word_address   (word_address),
    .word_write     (word_write),
    .word_data      (word_data),
    .acknowledge    (ring_acknowledge),
    .read_data      (ring_read_data),
    .wt_early       (wt_early),
    .wt_missing     (wt_missing),
    .row_long       (row_long),
    .group_short    (group_short),
    .row_done       (row_done),
    .loaded         (loaded),
    .compute_buffer (compute_buffer),
    .load_buffer    (load_buffer),
    .config_value   (config_value)
  );

  // WEIGHT LOAD
  logic         started;
  logic         tile_release;
  logic         compute_loaded;
  logic         wt_beat_valid;
  logic [255:0] wt_beat_data;
  logic         wt_beat_last;
  logic [3:0]   west_load_valid;
  logic [3:0]   east_load_valid;
  logic         load_scale;
  logic [7:0]   load_address;
  logic [127:0] west_load_data;
  logic [127:0] east_load_data;
  logic         bc_valid;
  logic [47:0]  bc_act;
  logic [7:0]   bc_exp;
  logic [18:0]  bc_gsum;
  logic         bc_group_last;
  logic         bc_row_last;
  logic         bc_tile_end;
  logic         bc_special;

  top_wt_port u_wt_port (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .wt_valid   (wt_valid),
    .wt_data    (wt_data),
    .wt_last    (wt_last),
    .wt_ready   (wt_ready),
    .beat_valid (wt_beat_valid),
    .beat_data  (wt_beat_data),
    .beat_last  (wt_beat_last)
  );

  top_weight_load u_weight_load (
    .clk            (clk),
    .reset          (reset),
    .started        (started),
    .beat_valid     (wt_beat_valid),
    .beat_data      (wt_beat_data),
    .beat_last      (wt_beat_last),
    .tile_release   (tile_release),
    .bc_valid       (bc_valid),
    .bc_tile_end    (bc_tile_end),
    .wt_ready       (wt_ready_open),
    .west_valid     (west_load_valid),
    .east_valid     (east_load_valid),
    .load_scale     (load_scale),
    .load_address   (load_address),
    .west_data      (west_load_data),
    .east_data      (east_load_data),
    .loaded         (loaded),
    .load_buffer    (load_buffer),
    .compute_buffer (compute_buffer),
    .compute_loaded (compute_loaded),
    .wt_early       (wt_early),
    .wt_missing     (wt_missing)
  );

  logic [3:0]   west_wl_valid;
  logic         west_wl_scale;
  logic         west_wl_buf;
  logic [7:0]   west_wl_addr;
  logic [127:0] west_wl_data;
  logic [3:0]   east_wl_valid;
  logic         east_wl_scale;
  logic         east_wl_buf;
  logic [7:0]   east_wl_addr;
  logic [127:0] east_wl_data;

  top_north_stage u_north_west (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .load_valid   (west_load_valid),
    .load_scale   (load_scale),
    .load_buffer  (load_buffer),
    .load_address (load_address),
    .load_data    (west_load_data),
    .wl_valid     (west_wl_valid),
    .wl_scale     (west_wl_scale),
    .wl_buf       (west_wl_buf),
    .wl_addr      (west_wl_addr),
    .wl_data      (west_wl_data)
  );

  top_north_stage u_north_east (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .load_valid   (east_load_valid),
    .load_scale   (load_scale),
    .load_buffer  (load_buffer),
    .load_address (load_address),
    .load_data    (east_load_data),
    .wl_valid     (east_wl_valid),
    .wl_scale     (east_wl_scale),
    .wl_buf       (east_wl_buf),
    .wl_addr      (east_wl_addr),
    .wl_data      (east_wl_data)
  );

  // ACTIVATIONS
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_last;
  logic        port_tile_end;
  logic        exit_valid;
  logic [63:0] exit_data;
  logic        exit_last;
  logic        exit_tile_end;
  logic [3:0]  exit_config;
  logic        exit_take;
  logic        line_room;
  logic        act_beat_first;
  logic [7:0]  act_beat_index;

  top_act_port u_act_port (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .act_valid     (act_valid),
    .act_data      (act_data),
    .act_last      (act_last),
    .act_tile_end  (act_tile_end),
    .act_ready     (act_ready),
    .beat_valid    (port_valid),
    .beat_data     (port_data),
    .beat_last     (port_last),
    .beat_tile_end (port_tile_end)
  );

  top_act_skid u_act_skid (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .started       (started),
    .config_value  (config_value),
    .port_valid    (port_valid),
    .port_data     (port_data),
    .port_last     (port_last),
    .port_tile_end (port_tile_end),
    .take          (exit_take),
    .act_ready     (act_ready_open),
    .exit_valid    (exit_valid),
    .exit_data     (exit_data),
    .exit_last     (exit_last),
    .exit_tile_end (exit_tile_end),
    .exit_config   (exit_config)
  );

  top_row_issue u_row_issue (
    .clk            (clk),
    .reset          (reset),
    .exit_valid     (exit_valid),
    .exit_last      (exit_last),
    .exit_tile_end  (exit_tile_end),
    .compute_loaded (compute_loaded),
    .row_done       (row_done),
    .line_room      (line_room),
    .take           (exit_take),
    .started        (started),
    .tile_release   (tile_release),
    .beat_first     (act_beat_first),
    .beat_index     (act_beat_index)
  );

  logic            unpacked_valid;
  logic [3:0]      unpacked_sign;
  logic [3:0][7:0] unpacked_exponent;
  logic [3:0][7:0] unpacked_significand;
  logic            unpacked_special;
  logic            unpacked_group_first;
  logic            unpacked_group_last;
  logic            unpacked_row_last;
  logic            unpacked_tile_end;
  logic            unpacked_short;

  top_unpack u_unpack (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .config_value         (exit_config),
    .beat_valid           (exit_take),
    .beat_data            (exit_data),
    .beat_last            (exit_last),
    .beat_tile_end        (exit_tile_end),
    .beat_first           (act_beat_first),
    .beat_index           (act_beat_index),
    .unpacked_valid       (unpacked_valid),
    .unpacked_sign        (unpacked_sign),
    .unpacked_exponent    (unpacked_exponent),
    .unpacked_significand (unpacked_significand),
    .unpacked_special     (unpacked_special),
    .unpacked_group_first (unpacked_group_first),
    .unpacked_group_last  (unpacked_group_last),
    .unpacked_row_last    (unpacked_row_last),
    .unpacked_tile_end    (unpacked_tile_end),
    .unpacked_short       (unpacked_short),
    .row_long             (row_long),
    .group_short          (group_short)
  );

  logic            line_valid;
  logic [3:0]      line_sign;
  logic [3:0][7:0] line_significand;
  logic [3:0][3:0] line_shift;
  logic [7:0]      line_exponent;
  logic            line_special;
  logic            line_group_first;
  logic            line_group_last;
  logic            line_row_last;
  logic            line_tile_end;

  top_delay_line u_delay_line (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .unpacked_valid       (unpacked_valid),
    .unpacked_sign        (unpacked_sign),
    .unpacked_exponent    (unpacked_exponent),
    .unpacked_significand (unpacked_significand),
    .unpacked_special     (unpacked_special),
    .unpacked_group_first (unpacked_group_first),
    .unpacked_group_last  (unpacked_group_last),
    .unpacked_row_last    (unpacked_row_last),
    .unpacked_tile_end    (unpacked_tile_end),
    .unpacked_short       (unpacked_short),
    .line_room            (line_room),
    .line_valid           (line_valid),
    .line_sign            (line_sign),
    .line_significand     (line_significand),
    .line_shift           (line_shift),
    .line_exponent        (line_exponent),
    .line_special         (line_special),
    .line_group_first     (line_group_first),
    .line_group_last      (line_group_last),
    .line_row_last        (line_row_last),
    .line_tile_end        (line_tile_end)
  );

  logic             aligned_valid;
  logic [3:0][11:0] aligned_value;
  logic [13:0]      aligned_beat_sum;
  logic [7:0]       aligned_exponent;
  logic             aligned_special;
  logic             aligned_group_first;
  logic             aligned_group_last;
  logic             aligned_row_last;
  logic             aligned_tile_end;

  top_align u_align (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .line_valid          (line_valid),
    .line_sign           (line_sign),
    .line_significand    (line_significand),
    .line_shift          (line_shift),
    .line_exponent       (line_exponent),
    .line_special        (line_special),
    .line_group_first    (line_group_first),
    .line_group_last     (line_group_last),
    .line_row_last       (line_row_last),
    .line_tile_end       (line_tile_end),
    .aligned_valid       (aligned_valid),
    .aligned_value       (aligned_value),
    .aligned_beat_sum    (aligned_beat_sum),
    .aligned_exponent    (aligned_exponent),
    .aligned_special     (aligned_special),
    .aligned_group_first (aligned_group_first),
    .aligned_group_last  (aligned_group_last),
    .aligned_row_last    (aligned_row_last),
    .aligned_tile_end    (aligned_tile_end)
  );

  top_broadcast u_broadcast (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .aligned_valid       (aligned_valid),
    .aligned_value       (aligned_value),
    .aligned_beat_sum    (aligned_beat_sum),
    .aligned_exponent    (aligned_exponent),
    .aligned_special     (aligned_special),
    .aligned_group_first (aligned_group_first),
    .aligned_group_last  (aligned_group_last),
    .aligned_row_last    (aligned_row_last),
    .aligned_tile_end    (aligned_tile_end),
    .bc_valid            (bc_valid),
    .bc_act              (bc_act),
    .bc_exp              (bc_exp),
    .bc_gsum             (bc_gsum),
    .bc_group_last       (bc_group_last),
    .bc_row_last         (bc_row_last),
    .bc_tile_end         (bc_tile_end),
    .bc_special          (bc_special)
  );

  // RESULTS
  logic [7:0]       request_read;
  logic [1:0]       request_pair;
  logic             request_release;
  logic [3:0]       west_row_ready;
  logic [3:0]       east_row_ready;
  logic             west_return_valid;
  logic [63:0]      west_return_data;
  logic             east_return_valid;
  logic [63:0]      east_return_data;
  logic             result_pop;
  logic             head_valid;
  logic [63:0]      head_data;
  logic             head_last;

  top_collector u_collector (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .row_ready       ({east_row_ready, west_row_ready}),
    .request_read    (request_read),
    .request_pair    (request_pair),
    .request_release (request_release),
    .west_valid      (west_return_valid),
    .west_data       (west_return_data),
    .east_valid      (east_return_valid),
    .east_data       (east_return_data),
    .pop             (result_pop),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_last       (head_last)
  );

  top_result_port u_result_port (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .res_ready  (res_ready),
    .res_valid  (res_valid_open),
    .res_data   (res_data),
    .res_last   (res_last),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_last  (head_last),
    .pop        (result_pop),
    .row_done   (row_done)
  );

  // SOUTH CHANNEL

  logic             west_bc_valid;
  logic [47:0]      west_bc_act;
  logic [7:0]       west_bc_exp;
  logic [18:0]      west_bc_gsum;
  logic             west_bc_group_last;
  logic             west_bc_row_last;
  logic             west_bc_tile_end;
  logic             west_bc_special;
  logic             west_part_rst_n;
  logic [3:0]       west_pr_rd;
  logic [1:0]       west_pr_pair;
  logic             west_pr_release;
  logic [3:0]       west_pr_valid;
  logic [3:0][63:0] west_pr_data;

  logic             east_bc_valid;
  logic [47:0]      east_bc_act;
  logic [7:0]       east_bc_exp;
  logic [18:0]      east_bc_gsum;
  logic             east_bc_group_last;
  logic             east_bc_row_last;
  logic             east_bc_tile_end;
  logic             east_bc_special;
  logic             east_part_rst_n;
  logic [3:0]       east_pr_rd;
  logic [1:0]       east_pr_pair;
  logic             east_pr_release;
  logic [3:0]       east_pr_valid;
  logic [3:0][63:0] east_pr_data;

  top_south_stage u_south_west (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .bc_valid_in      (bc_valid),
    .bc_act_in        (bc_act),
    .bc_exp_in        (bc_exp),
    .bc_gsum_in       (bc_gsum),
    .bc_group_last_in (bc_group_last),
    .bc_row_last_in   (bc_row_last),
    .bc_tile_end_in   (bc_tile_end),
    .bc_special_in    (bc_special),
    .bc_valid         (west_bc_valid),
    .bc_act           (west_bc_act),
    .bc_exp           (west_bc_exp),
    .bc_gsum          (west_bc_gsum),
    .bc_group_last    (west_bc_group_last),
    .bc_row_last      (west_bc_row_last),
    .bc_tile_end      (west_bc_tile_end),
    .bc_special       (west_bc_special),
    .part_rst_n       (west_part_rst_n),
    .request_read     (request_read[3:0]),
    .request_pair     (request_pair),
    .request_release  (request_release),
    .pr_rd            (west_pr_rd),
    .pr_pair          (west_pr_pair),
    .pr_release       (west_pr_release),
    .pr_valid         (west_pr_valid),
    .pr_data          (west_pr_data),
    .row_ready        (west_row_ready),
    .return_valid     (west_return_valid),
    .return_data      (west_return_data)
  );

  top_south_stage u_south_east (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .bc_valid_in      (bc_valid),
    .bc_act_in        (bc_act),
    .bc_exp_in        (bc_exp),
    .bc_gsum_in       (bc_gsum),
    .bc_group_last_in (bc_group_last),
    .bc_row_last_in   (bc_row_last),
    .bc_tile_end_in   (bc_tile_end),
    .bc_special_in    (bc_special),
    .bc_valid         (east_bc_valid),
    .bc_act           (east_bc_act),
    .bc_exp           (east_bc_exp),
    .bc_gsum          (east_bc_gsum),
    .bc_group_last    (east_bc_group_last),
    .bc_row_last      (east_bc_row_last),
    .bc_tile_end      (east_bc_tile_end),
    .bc_special       (east_bc_special),
    .part_rst_n       (east_part_rst_n),
    .request_read     (request_read[7:4]),
    .request_pair     (request_pair),
    .request_release  (request_release),
    .pr_rd            (east_pr_rd),
    .pr_pair          (east_pr_pair),
    .pr_release       (east_pr_release),
    .pr_valid         (east_pr_valid),
    .pr_data          (east_pr_data),
    .row_ready        (east_row_ready),
    .return_valid     (east_return_valid),
    .return_data      (east_return_data)
  );

  // PARTITIONS

  mxu_part u_part0 (
    .clk           (clk),
    .rst_n         (west_part_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:0]),
    .scan_out      (scan_out[15:0]),
    .wl_valid      (west_wl_valid[0]),
    .wl_scale      (west_wl_scale),
    .wl_buf        (west_wl_buf),
    .wl_addr       (west_wl_addr),
    .wl_data       (west_wl_data),
    .bc_valid      (west_bc_valid),
    .bc_act        (west_bc_act),
    .bc_exp        (west_bc_exp),
    .bc_gsum       (west_bc_gsum),
    .bc_group_last (west_bc_group_last),
    .bc_row_last   (west_bc_row_last),
    .bc_tile_end   (west_bc_tile_end),
    .bc_special    (west_bc_special),
    .pr_valid      (west_pr_valid[0]),
    .pr_rd         (west_pr_rd[0]),
    .pr_pair       (west_pr_pair),
    .pr_release    (west_pr_release),
    .pr_data       (west_pr_data[0])
  );

  mxu_part u_part1 (
    .clk           (clk),
    .rst_n         (west_part_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:16]),
    .scan_out      (scan_out[31:16]),
    .wl_valid      (west_wl_valid[1]),
    .wl_scale      (west_wl_scale),
    .wl_buf        (west_wl_buf),
    .wl_addr       (west_wl_addr),
    .wl_data       (west_wl_data),
    .bc_valid      (west_bc_valid),
    .bc_act        (west_bc_act),
    .bc_exp        (west_bc_exp),
    .bc_gsum       (west_bc_gsum),
    .bc_group_last (west_bc_group_last),
    .bc_row_last   (west_bc_row_last),
    .bc_tile_end   (west_bc_tile_end),
    .bc_special    (west_bc_special),
    .pr_valid      (west_pr_valid[1]),
    .pr_rd         (west_pr_rd[1]),
    .pr_pair       (west_pr_pair),
    .pr_release    (west_pr_release),
    .pr_data       (west_pr_data[1])
  );

  mxu_part u_part2 (
    .clk           (clk),
    .rst_n         (west_part_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:32]),
    .scan_out      (scan_out[47:32]),
    .wl_valid      (west_wl_valid[2]),
    .wl_scale      (west_wl_scale),
    .wl_buf        (west_wl_buf),
    .wl_addr       (west_wl_addr),
    .wl_data       (west_wl_data),
    .bc_valid      (west_bc_valid),
    .bc_act        (west_bc_act),
    .bc_exp        (west_bc_exp),
    .bc_gsum       (west_bc_gsum),
    .bc_group_last (west_bc_group_last),
    .bc_row_last   (west_bc_row_last),
    .bc_tile_end   (west_bc_tile_end),
    .bc_special    (west_bc_special),
    .pr_valid      (west_pr_valid[2]),
    .pr_rd         (west_pr_rd[2]),
    .pr_pair       (west_pr_pair),
    .pr_release    (west_pr_release),
    .pr_data       (west_pr_data[2])
  );

  mxu_part u_part3 (
    .clk           (clk),
    .rst_n         (west_part_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[63:48]),
    .scan_out      (scan_out[63:48]),
    .wl_valid      (west_wl_valid[3]),
    .wl_scale      (west_wl_scale),
    .wl_buf        (west_wl_buf),
    .wl_addr       (west_wl_addr),
    .wl_data       (west_wl_data),
    .bc_valid      (west_bc_valid),
    .bc_act        (west_bc_act),
    .bc_exp        (west_bc_exp),
    .bc_gsum       (west_bc_gsum),
    .bc_group_last (west_bc_group_last),
    .bc_row_last   (west_bc_row_last),
    .bc_tile_end   (west_bc_tile_end),
    .bc_special    (west_bc_special),
    .pr_valid      (west_pr_valid[3]),
    .pr_rd         (west_pr_rd[3]),
    .pr_pair       (west_pr_pair),
    .pr_release    (west_pr_release),
    .pr_data       (west_pr_data[3])
  );

  mxu_part u_part4 (
    .clk           (clk),
    .rst_n         (east_part_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[79:64]),
    .scan_out      (scan_out[79:64]),
    .wl_valid      (east_wl_valid[0]),
    .wl_scale      (east_wl_scale),
    .wl_buf        (east_wl_buf),
    .wl_addr       (east_wl_addr),
    .wl_data       (east_wl_data),
    .bc_valid      (east_bc_valid),
    .bc_act        (east_bc_act),
    .bc_exp        (east_bc_exp),
    .bc_gsum       (east_bc_gsum),
    .bc_group_last (east_bc_group_last),
    .bc_row_last   (east_bc_row_last),
    .bc_tile_end   (east_bc_tile_end),
    .bc_special    (east_bc_special),
    .pr_valid      (east_pr_valid[0]),
    .pr_rd         (east_pr_rd[0]),
    .pr_pair       (east_pr_pair),
    .pr_release    (east_pr_release),
    .pr_data       (east_pr_data[0])
  );

  mxu_part u_part5 (
    .clk           (clk),
    .rst_n         (east_part_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[95:80]),
    .scan_out      (scan_out[95:80]),
    .wl_valid      (east_wl_valid[1]),
    .wl_scale      (east_wl_scale),
    .wl_buf        (east_wl_buf),
    .wl_addr       (east_wl_addr),
    .wl_data       (east_wl_data),
    .bc_valid      (east_bc_valid),
    .bc_act        (east_bc_act),
    .bc_exp        (east_bc_exp),
    .bc_gsum       (east_bc_gsum),
    .bc_group_last (east_bc_group_last),
    .bc_row_last   (east_bc_row_last),
    .bc_tile_end   (east_bc_tile_end),
    .bc_special    (east_bc_special),
    .pr_valid      (east_pr_valid[1]),
    .pr_rd         (east_pr_rd[1]),
    .pr_pair       (east_pr_pair),
    .pr_release    (east_pr_release),
    .pr_data       (east_pr_data[1])
  );

  mxu_part u_part6 (
    .clk           (clk),
    .rst_n         (east_part_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[111:96]),
    .scan_out      (scan_out[111:96]),
    .wl_valid      (east_wl_valid[2]),
    .wl_scale      (east_wl_scale),
    .wl_buf        (east_wl_buf),
    .wl_addr       (east_wl_addr),
    .wl_data       (east_wl_data),
    .bc_valid      (east_bc_valid),
    .bc_act        (east_bc_act),
    .bc_exp        (east_bc_exp),
    .bc_gsum       (east_bc_gsum),
    .bc_group_last (east_bc_group_last),
    .bc_row_last   (east_bc_row_last),
    .bc_tile_end   (east_bc_tile_end),
    .bc_special    (east_bc_special),
    .pr_valid      (east_pr_valid[2]),
    .pr_rd         (east_pr_rd[2]),
    .pr_pair       (east_pr_pair),
    .pr_release    (east_pr_release),
    .pr_data       (east_pr_data[2])
  );

  mxu_part u_part7 (
    .clk           (clk),
    .rst_n         (east_part_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[127:112]),
    .scan_out      (scan_out[127:112]),
    .wl_valid      (east_wl_valid[3]),
    .wl_scale      (east_wl_scale),
    .wl_buf        (east_wl_buf),
    .wl_addr       (east_wl_addr),
    .wl_data       (east_wl_data),
    .bc_valid      (east_bc_valid),
    .bc_act        (east_bc_act),
    .bc_exp        (east_bc_exp),
    .bc_gsum       (east_bc_gsum),
    .bc_group_last (east_bc_group_last),
    .bc_row_last   (east_bc_row_last),
    .bc_tile_end   (east_bc_tile_end),
    .bc_special    (east_bc_special),
    .pr_valid      (east_pr_valid[3]),
    .pr_rd         (east_pr_rd[3]),
    .pr_pair       (east_pr_pair),
    .pr_release    (east_pr_release),
    .pr_data       (east_pr_data[3])
  );

endmodule
