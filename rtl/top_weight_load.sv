// Weight-load distributor and the state of both weight buffers.
module top_weight_load
  import mxu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         started,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic         tile_release,       // a tile-end row's last beat enters the unpack register now
  input  logic         bc_valid,
  input  logic         bc_tile_end,
  output logic         wt_ready,
  output logic [3:0]   west_valid,
  output logic [3:0]   east_valid,
  output logic         load_scale,
  output logic [7:0]   load_address,
  output logic [127:0] west_data,
  output logic [127:0] east_data,
  output logic [1:0]   loaded,
  output logic         load_buffer,
  output logic         compute_buffer,
  output logic         compute_loaded,
  output logic         wt_early,
  output logic         wt_missing
);

  localparam logic [10:0] FINAL_BEAT = 11'(TILE_BEATS - 1);
  localparam int SCALE_BEATS = 2 * SCALE_GROUPS;     // scale beats of one partition

  // BEAT INDEX
  logic [10:0] beat_count;      // index of the beat in the port register
  logic [10:0] scale_count;
  logic        final_beat;
  logic        complete;
  logic [1:0]  part;

  assign final_beat = beat_count == FINAL_BEAT;
  assign complete = beat_valid & final_beat;
  assign load_scale = beat_count >= 11'(TILE_WEIGHT_BEATS);
  assign scale_count = beat_count - 11'(TILE_WEIGHT_BEATS);
  assign part = load_scale ? 2'(scale_count / 11'(SCALE_BEATS)) : 2'(beat_count / 11'(WEIGHT_ROWS));
  assign load_address = load_scale ? 8'(scale_count % 11'(SCALE_BEATS)) : 8'(beat_count % 11'(WEIGHT_ROWS));

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= '0;
    end else if (beat_valid) begin
      beat_count <= final_beat ? 11'd0 : beat_count + 11'd1;
    end
  end

  // ROW BUSES
  assign west_valid = beat_valid ? 4'b0001 << part : 4'b0000;
  assign east_valid = west_valid;
  assign west_data = beat_data[127:0];
  assign east_data = beat_data[255:128];

  // MALFORMED LOADS
  always_ff @(posedge clk) begin
    if (reset) begin
      wt_early <= 1'b0;
      wt_missing <= 1'b0;
    end else begin
      wt_early <= beat_valid & beat_last & ~final_beat;
      wt_missing <= complete & ~beat_last;
    end
  end

  // RELEASE
  // A released buffer is freed five edges after the broadcast register takes
  // the tile-end beat (edge B). The partitions' last weight and scale reads of
  // that row are at B + 4 (P + 2), and the first write of a new load can come
  // no sooner than B + 10, which leaves six edges of margin.
  logic [3:0] release_valid;
  logic [3:0] release_buffer;
  logic       release_next;     // buffer of the next tile-end row to reach the broadcast
  logic       release_start;

  assign release_start = bc_valid & bc_tile_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= '0;
      release_buffer <= '0;
      release_next <= 1'b0;
    end else begin
      release_valid <= {release_valid[2:0], release_start};
      release_buffer <= {release_buffer[2:0], release_next};
      if (release_start) begin
        release_next <= ~release_next;
      end
    end
  end

  // BUFFER STATE
  logic [1:0] filled;
  logic [1:0] freed;

  assign filled = complete ? 2'b01 << load_buffer : 2'b00;
  assign freed = release_valid[3] ? 2'b01 << release_buffer[3] : 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= '0;
      load_buffer <= 1'b0;
      compute_buffer <= 1'b0;
    end else begin
      loaded <= (loaded | filled) & ~freed;
      if (complete) begin
        load_buffer <= ~load_buffer;
      end
      if (tile_release) begin
        compute_buffer <= ~compute_buffer;
      end
    end
  end

  assign compute_loaded = loaded[compute_buffer];

  // READY
  // The beat on the pins now may be the tile's last one, and then the next
  // beat goes to the other buffer, so both must be free. A buffer freed at
  // this edge is seen one cycle later.
  logic [10:0] count_after;
  logic        buffer_after;
  logic [1:0]  loaded_after;
  logic        may_complete;

  assign count_after = complete ? 11'd0 : beat_count + {10'd0, beat_valid};
  assign buffer_after = complete ? ~load_buffer : load_buffer;
  assign loaded_after = loaded | filled;
  assign may_complete = wt_ready & (count_after == FINAL_BEAT);

  always_ff @(posedge clk) begin
    if (reset) begin
      wt_ready <= 1'b0;
    end else begin
      wt_ready <= started & ~loaded_after[buffer_after] & ~(may_complete & loaded_after[~buffer_after]);
    end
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

  // CHECKS
  never_load_a_loaded_buffer : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) beat_valid |-> !loaded[load_buffer]
  );

  release_only_a_loaded_buffer : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) release_valid[3] |-> loaded[release_buffer[3]] && (filled & freed) == 2'b00
  );

  row_reads_a_loaded_buffer : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) tile_release |-> compute_loaded
  );

endmodule
