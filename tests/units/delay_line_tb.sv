module delay_line_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENTRIES = 32;
  localparam int BEATS = 4096;

  logic            clk = 1'b0;
  logic            reset = 1'b1;
  logic            unpacked_valid = 1'b0;
  logic [3:0]      unpacked_sign = '0;
  logic [3:0][7:0] unpacked_exponent = '0;
  logic [3:0][7:0] unpacked_significand = '0;
  logic            unpacked_special = 1'b0;
  logic            unpacked_group_first = 1'b0;
  logic            unpacked_group_last = 1'b0;
  logic            unpacked_row_last = 1'b0;
  logic            unpacked_tile_end = 1'b0;
  logic            unpacked_short = 1'b0;
  wire             line_room;
  wire             line_valid;
  wire  [3:0]      line_sign;
  wire  [3:0][7:0] line_significand;
  wire  [3:0][3:0] line_shift;
  wire  [7:0]      line_exponent;
  wire             line_special;
  wire             line_group_first;
  wire             line_group_last;
  wire             line_row_last;
  wire             line_tile_end;

  top_delay_line dut (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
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

  always #0.625 clk = ~clk;

  int          errors = 0;
  logic [31:0] random_state = 32'h0DE1_A7ED;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("FAIL: %s", message);
  endfunction

  // BEATS
  // Rows as the unpack register gives them: a group's first and last beat,
  // a row end that closes its group, and a short group when the row ends
  // fewer than eight beats into its group.
  logic [3:0]      beat_sign [BEATS];
  logic [3:0][7:0] beat_exponent [BEATS];
  logic [3:0][7:0] beat_significand [BEATS];
  logic            beat_special [BEATS];
  logic            beat_first [BEATS];
  logic            beat_last [BEATS];
  logic            beat_row_last [BEATS];
  logic            beat_tile_end [BEATS];
  logic            beat_short [BEATS];
  logic [7:0]      beat_group_max [BEATS];
  logic            beat_group_special [BEATS];
  int              beat_count = 0;

  function automatic bit beat_row_start(input int index);
    return index == 0 || beat_row_last[index - 1];
  endfunction

  task automatic add_row(input int group_beats, input int full_groups, input int tail, input bit tile_end);
    int length;
    int start;
    length = group_beats * full_groups + tail;
    start = beat_count;
    for (int index = 0; index < length; index++) begin
      int place;
      logic [31:0] bits;
      place = index % group_beats;
      bits = next_random();
      beat_sign[beat_count] = bits[3:0];
      beat_special[beat_count] = bits[7:4] == 4'd0;
      for (int lane = 0; lane < 4; lane++) begin
        beat_exponent[beat_count][lane] = next_random() % 255;
        beat_significand[beat_count][lane] = next_random();
      end
      beat_first[beat_count] = place == 0;
      beat_last[beat_count] = place == group_beats - 1 || index == length - 1;
      beat_row_last[beat_count] = index == length - 1;
      beat_tile_end[beat_count] = tile_end && index == length - 1;
      beat_short[beat_count] = index == length - 1 && place < 7;
      beat_count++;
    end

    // group maximum and special flag, as the line's descriptor holds them
    for (int index = start; index < beat_count;) begin
      int stop;
      logic [7:0] maximum;
      logic special;
      stop = index;
      while (!beat_last[stop])
        stop++;
      maximum = 8'd0;
      special = 1'b0;
      for (int member = index; member <= stop; member++) begin
        special |= beat_special[member];
        for (int lane = 0; lane < 4; lane++)
          if (beat_exponent[member][lane] > maximum)
            maximum = beat_exponent[member][lane];
      end
      for (int member = index; member <= stop; member++) begin
        beat_group_max[member] = maximum;
        beat_group_special[member] = special;
      end
      index = stop + 1;
    end
  endtask

  // SOURCE
  // The unpack register takes the next beat at an edge at which the line
  // has room, as the row issue rule does, and a row's first beat only while
  // fewer than two rows are in flight. A row leaves flight RESULT_LAG cycles
  // after its last beat leaves the line, when its last result would be taken.
  localparam int RESULT_LAG = 40;

  int sent = 0;
  bit source_on = 1'b0;
  int rows_in_flight = 0;
  int row_release [2] = '{0, 0};
  int cycle_count = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    for (int slot = 0; slot < 2; slot++)
      if (row_release[slot] != 0 && row_release[slot] == cycle_count) begin
        row_release[slot] = 0;
        rows_in_flight--;
      end
    if (reset || !source_on || sent >= beat_count || !line_room || (beat_row_start(sent) && rows_in_flight == 2)) begin
      unpacked_valid <= 1'b0;
    end else begin
      if (beat_row_start(sent))
        rows_in_flight++;
      unpacked_valid <= 1'b1;
      unpacked_sign <= beat_sign[sent];
      unpacked_exponent <= beat_exponent[sent];
      unpacked_significand <= beat_significand[sent];
      unpacked_special <= beat_special[sent];
      unpacked_group_first <= beat_first[sent];
      unpacked_group_last <= beat_last[sent];
      unpacked_row_last <= beat_row_last[sent];
      unpacked_tile_end <= beat_tile_end[sent];
      unpacked_short <= beat_short[sent];
      sent <= sent + 1;
    end
  end

  // ROOM
  // The line holds 32 beats. Its room may fall only once the beats in it and
  // the one in the unpack register fill every entry.
  int written = 0;
  int read = 0;
  int fills = 0;
  int tile_end_entries [ENTRIES];

  always @(posedge clk) begin
    if (!reset) begin
      if (!line_room && written - read + int'(unpacked_valid) < ENTRIES)
        fail($sformatf("room falls with %0d beats in the line and %0d in the unpack register",
                       written - read, unpacked_valid));
      if (!line_room && written - read + int'(unpacked_valid) == ENTRIES)
        fills++;
      if (unpacked_valid) begin
        if (unpacked_tile_end)
          tile_end_entries[written % ENTRIES]++;
        written <= written + 1;
      end
    end
  end

  // OUTPUT CHECK
  // Every beat leaves in order with its fields, the shift from its group's
  // largest exponent, and its group's descriptor.
  always @(negedge clk) begin
    if (!reset && line_valid) begin
      if (read >= written)
        fail($sformatf("beat %0d leaves before it entered", read));
      else begin
        logic [3:0][3:0] shift;
        for (int lane = 0; lane < 4; lane++) begin
          int distance;
          distance = beat_group_max[read] - beat_exponent[read][lane];
          shift[lane] = distance > 15 ? 4'hF : 4'(distance);
        end
        if (line_sign !== beat_sign[read] || line_significand !== beat_significand[read])
          fail($sformatf("beat %0d leaves with other elements", read));
        if (line_exponent !== beat_group_max[read] || line_shift !== shift)
          fail($sformatf("beat %0d leaves with exponent %0d shifts %h, expected %0d %h", read, line_exponent, line_shift,
                         beat_group_max[read], shift));
        if (line_special !== beat_group_special[read])
          fail($sformatf("beat %0d leaves with the special flag %b", read, line_special));
        if (line_group_first !== beat_first[read] || line_group_last !== beat_last[read])
          fail($sformatf("beat %0d leaves with group first %b last %b, expected %b %b", read, line_group_first,
                         line_group_last, beat_first[read], beat_last[read]));
        if (line_row_last !== beat_row_last[read] || line_tile_end !== beat_tile_end[read])
          fail($sformatf("beat %0d leaves with row last %b tile end %b, expected %b %b", read, line_row_last,
                         line_tile_end, beat_row_last[read], beat_tile_end[read]));
        if (beat_row_last[read])
          row_release[row_release[0] == 0 ? 0 : 1] = cycle_count + RESULT_LAG;
      end
      read++;
    end
  end

  // MAIN
  initial begin
    // well-formed rows of each group size
    add_row(8, 4, 0, 1'b0);
    add_row(16, 2, 0, 1'b1);
    add_row(32, 2, 0, 1'b0);
    add_row(8, 32, 0, 1'b1);

    // Rows of groups of 128, each one beat past its last full group. Every
    // short group is held at the exit while the next row's first group fills
    // the line behind it, and each row ends one entry further on.
    for (int row = 0; row < ENTRIES + 2; row++)
      add_row(32, 1 + row % 2, 1, 1'b1);

    // short tails of every length, and rows shorter than one group
    for (int tail = 1; tail < 8; tail++)
      add_row(32, 1, tail, tail % 2 == 1);
    for (int tail = 1; tail < 8; tail++)
      add_row(8, 0, tail, 1'b1);
    add_row(16, 3, 9, 1'b1);

    repeat (8) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    source_on = 1'b1;

    wait (read == beat_count);
    repeat (4) @(posedge clk);

    for (int entry = 0; entry < ENTRIES; entry++)
      if (tile_end_entries[entry] == 0)
        fail($sformatf("no tile end passed entry %0d", entry));
    if (fills == 0)
      fail("the line never filled");

    if (errors == 0)
      $display("DELAY LINE PASS: %0d beats, %0d cycles with a full line", read, fills);
    else
      $display("DELAY LINE FAIL: %0d errors over %0d beats", errors, read);
    if (errors != 0)
      $fatal(1, "delay line test failed");
    $finish;
  end

  initial begin
    #20000;
    $display("DELAY LINE FAIL: watchdog after %0d of %0d beats", read, beat_count);
    $fatal(1, "delay line test timed out");
  end

endmodule
