// Two-beat skid buffer behind the activation port register, with the registered ready.
module top_act_skid (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        started,
  input  logic [3:0]  config_value,       // CONFIG 3:0
  input  logic        port_valid,
  input  logic [63:0] port_data,
  input  logic        port_last,
  input  logic        port_tile_end,
  input  logic        take,               // the exit beat enters the unpack register at this edge
  output logic        act_ready,
  output logic        exit_valid,
  output logic [63:0] exit_data,
  output logic        exit_last,
  output logic        exit_tile_end,
  output logic [3:0]  exit_config         // CONFIG as it was while the beat sat in the port register
);

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic        tile_end;
    logic [3:0]  config_value;
  } beat_t;

  // OCCUPANCY
  // The tail moves up as the head leaves. An empty buffer is passed by the
  // port register's beat in the same cycle.
  logic [1:0] count;
  logic [1:0] count_next;
  logic       empty;
  logic       push;
  logic       pop;
  beat_t      port_beat;
  beat_t      head;
  beat_t      tail;

  assign empty = count == 2'd0;
  assign pop = take & ~empty;
  assign push = port_valid & ~(empty & take);
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // EXIT
  // A waiting beat keeps the CONFIG of its arrival, so a write made while a
  // row's first beat waits here does not change that row.
  assign port_beat.data = port_data;
  assign port_beat.last = port_last;
  assign port_beat.tile_end = port_tile_end;
  assign port_beat.config_value = config_value;

  assign exit_valid = port_valid | ~empty;
  assign exit_data = empty ? port_data : head.data;
  assign exit_last = empty ? port_last : head.last;
  assign exit_tile_end = empty ? port_tile_end : head.tile_end;
  assign exit_config = empty ? config_value : head.config_value;

  // ENTRIES
  logic write_head;
  logic write_tail;
  logic head_clk;
  logic tail_clk;

  assign write_head = (empty & push) | (pop & (count == 2'd2 | push));
  assign write_tail = push & ((count == 2'd1 & ~pop) | (count == 2'd2 & pop));

  mxu_clock_gate u_head_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (write_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  mxu_clock_gate u_tail_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (write_tail),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (count == 2'd2) ? tail : port_beat;
  end

  always_ff @(posedge tail_clk) begin
    tail <= port_beat;
  end

  // READY
  // A beat taken at the next edge stays one cycle in the port register and
  // then needs a skid entry if it cannot pass, so the ready counts the beat
  // that the present ready may still bring in.
  always_ff @(posedge clk) begin
    if (reset) begin
      act_ready <= 1'b0;
    end else begin
      act_ready <= started & (count_next == 2'd0 | (count_next == 2'd1 & ~act_ready));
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
  skid_never_overflows : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) count <= 2'd2 && !(count == 2'd2 && push && !pop)
  );

endmodule
