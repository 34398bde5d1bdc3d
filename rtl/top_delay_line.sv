// One-group delay line with the running maximum exponent of each group.
module top_delay_line (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            unpacked_valid,
  input  logic [3:0]      unpacked_sign,
  input  logic [3:0][7:0] unpacked_exponent,
  input  logic [3:0][7:0] unpacked_significand,
  input  logic            unpacked_special,
  input  logic            unpacked_group_first,
  input  logic            unpacked_group_last,
  input  logic            unpacked_row_last,
  input  logic            unpacked_tile_end,
  input  logic            unpacked_short,
  output logic            line_room,          // a beat entering the unpack register now will fit
  output logic            line_valid,
  output logic [3:0]      line_sign,
  output logic [3:0][7:0] line_significand,
  output logic [3:0][3:0] line_shift,         // group exponent minus element exponent, 15 for 15 or more
  output logic [7:0]      line_exponent,
  output logic            line_special,
  output logic            line_group_first,
  output logic            line_group_last,
  output logic            line_row_last,
  output logic            line_tile_end
);

  // While the head group is incomplete it is the only group in the line, and
  // a complete head drains a beat every cycle while at most one enters, so 32
  // entries hold a group of 128. Only a held short group can stop the drain.
  localparam int ENTRIES = 32;
  localparam logic [2:0] GROUP_CYCLES = 3'd7;   // cycles after a group end in which the next one is held

  typedef struct packed {
    logic [3:0]      sign;
    logic [3:0][7:0] exponent;
    logic [3:0][7:0] significand;
    logic            group_last;
    logic            row_last;
    logic            tile_end;
  } entry_t;

  // RUNNING MAXIMUM
  logic [7:0] pair_max_low;
  logic [7:0] pair_max_high;
  logic [7:0] beat_max;
  logic [7:0] running_max;
  logic       running_special;
  logic [7:0] group_max;
  logic       group_special;

  assign pair_max_low = (unpacked_exponent[0] > unpacked_exponent[1]) ? unpacked_exponent[0] : unpacked_exponent[1];
  assign pair_max_high = (unpacked_exponent[2] > unpacked_exponent[3]) ? unpacked_exponent[2] : unpacked_exponent[3];
  assign beat_max = (pair_max_low > pair_max_high) ? pair_max_low : pair_max_high;
  assign group_max = (unpacked_group_first || beat_max > running_max) ? beat_max : running_max;
  assign group_special = unpacked_special | (~unpacked_group_first & running_special);

  always_ff @(posedge clk) begin
    if (unpacked_valid) begin
      running_max <= group_max;
      running_special <= group_special;
    end
  end

  // GROUP DESCRIPTORS
  // One entry per complete group still in the line. Full groups are eight
  // beats or more and a row has one short group at most, so five is the most
  // that two rows in flight can leave.
  logic [2:0] group_write_pointer;
  logic [2:0] group_read_pointer;
  logic [3:0] group_count;
  logic       group_push;
  logic       group_pop;
  logic [7:0] group_exponent [8];
  logic       group_flag [8];
  logic       group_held [8];         // fewer than eight beats, may be held at the exit

  assign group_push = unpacked_valid & unpacked_group_last;

  always_ff @(posedge clk) begin
    if (group_push) begin
      group_exponent[group_write_pointer] <= group_max;
      group_flag[group_write_pointer] <= group_special;
      group_held[group_write_pointer] <= unpacked_short;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_write_pointer <= '0;
      group_read_pointer <= '0;
      group_count <= '0;
    end else begin
      group_write_pointer <= group_write_pointer + {2'd0, group_push};
      group_read_pointer <= group_read_pointer + {2'd0, group_pop};
      group_count <= group_count + {3'd0, group_push} - {3'd0, group_pop};
    end
  end

  // ENTRIES
  logic [5:0] write_pointer;       // bit 5 tells a full line from an empty one
  logic [5:0] read_pointer;        // binary copy of the head
  logic       write;
  logic       read;
  logic [5:0] occupancy;
  entry_t     written;
  entry_t     entry [ENTRIES];

  assign occupancy = write_pointer - read_pointer;

  assign write = unpacked_valid;
  assign written.sign = unpacked_sign;
  assign written.exponent = unpacked_exponent;
  assign written.significand = unpacked_significand;
  assign written.group_last = unpacked_group_last;
  assign written.row_last = unpacked_row_last;
  assign written.tile_end = unpacked_tile_end;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    mxu_clock_gate u_gate (
      .clk         (clk),
      .reset       (reset),
      .enable      (write & (write_pointer[4:0] == index[4:0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= written;
    end

    assign entry[index] = stored;
  end

  // The head is chosen by a one-hot pointer, which keeps the wide read mux
  // off a decoder on the slowest path of the top.
  logic [ENTRIES-1:0] read_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_select <= ENTRIES'(1);
    end else begin
      write_pointer <= write_pointer + {5'd0, write};
      read_pointer <= read_pointer + {5'd0, read};
      if (read) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
    end
  end

  // HEAD
  // The head group is complete whenever a descriptor is waiting.
  entry_t     head;
  logic [7:0] head_exponent;
  logic       next_first;
  logic       hold;

  assign read = group_count != 4'd0 & ~hold;

  always_comb begin
    head = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      head = head | (read_select[index] ? entry[index] : '0);
    end
  end

  assign head_exponent = group_exponent[group_read_pointer];
  assign group_pop = read & head.group_last;

  // SHORT GROUPS
  // A group's last beat waits at the head until eight cycles have passed since
  // the previous group end left, because each partition's rescale unit takes
  // eight cycles a group. Groups of eight beats or more never wait.
  logic [2:0] end_wait;
  logic [1:0] short_groups;
  logic       short_ahead;
  logic [6:0] filled;

  assign hold = head.group_last & (end_wait != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      end_wait <= '0;
    end else if (group_pop) begin
      end_wait <= GROUP_CYCLES;
    end else if (end_wait != 3'd0) begin
      end_wait <= end_wait - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      short_groups <= '0;
    end else begin
      short_groups <= short_groups + {1'b0, group_push & unpacked_short}
        - {1'b0, group_pop & group_held[group_read_pointer]};
    end
  end

  // Without a short group ahead a full line always drains, so the room check
  // applies only behind one. It counts no read, to stay off the hold's path.
  assign short_ahead = (short_groups != 2'd0) | (unpacked_valid & unpacked_short);
  assign filled = {1'b0, occupancy} + {6'd0, unpacked_valid};
  assign line_room = ~short_ahead | (filled < 7'(ENTRIES));

  always_ff @(posedge clk) begin
    if (reset) begin
      next_first <= 1'b1;
    end else if (read) begin
      next_first <= head.group_last;
    end
  end

  logic [3:0][3:0] shift;

  for (genvar lane = 0; lane < 4; lane++) begin : g_shift
    logic [7:0] distance;

    assign distance = head_exponent - head.exponent[lane];
    assign shift[lane] = (distance[7:4] != 4'd0) ? 4'hF : distance[3:0];
  end

  // ALIGNMENT INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= read;
    end
  end

  logic head_clk;

  mxu_clock_gate u_head_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    line_sign <= head.sign;
    line_significand <= head.significand;
    line_shift <= shift;
    line_exponent <= head_exponent;
    line_special <= group_flag[group_read_pointer];
    line_group_first <= next_first;
    line_group_last <= head.group_last;
    line_row_last <= head.row_last;
    line_tile_end <= head.tile_end;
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
  head_pointers_agree : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) read_select == ENTRIES'(1) << read_pointer[4:0]
  );

  full_line_never_written : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) write && !read |-> occupancy < 6'(ENTRIES)
  );

  only_short_groups_held : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) hold && group_count != 4'd0 |-> group_held[group_read_pointer]
  );

  short_groups_counted : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) !(short_groups == 2'd3 && group_push && unpacked_short)
  );

  descriptors_never_overflow : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) group_push && !group_pop |-> group_count < 4'd8
  );

  exponent_is_maximum : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) read |-> head_exponent >= head.exponent[0] && head_exponent >= head.exponent[1]
      && head_exponent >= head.exponent[2] && head_exponent >= head.exponent[3]
  );

endmodule
