// Result collector: reads the partitions in column order into the result queue.
module top_collector (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [7:0]      row_ready,          // pr_valid of each partition, after the channel stage
  output logic [7:0]      request_read,
  output logic [1:0]      request_pair,
  output logic            request_release,
  input  logic            west_valid,
  input  logic [63:0]     west_data,
  input  logic            east_valid,
  input  logic [63:0]     east_data,
  input  logic            pop,
  output logic            head_valid,
  output logic [63:0]     head_data,
  output logic            head_last
);

  // A read is answered five edges after its request register, so eight
  // entries cover the round trip with room to spare.
  localparam int DEPTH = 8;

  // READ REQUESTS
  // Beat b of a row reads pair b[1:0] of partition b[4:2]. A release lowers
  // that partition's row_ready four edges after its request register, and the
  // partition is read again no sooner than 28 requests later.
  logic [4:0] read_beat;
  logic [3:0] reserved;         // queue entries taken or promised to reads in flight
  logic [2:0] part;
  logic       issue;

  assign part = read_beat[4:2];
  assign issue = row_ready[part] & (reserved != 4'(DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      read_beat <= '0;
      reserved <= '0;
      request_read <= '0;
      request_pair <= '0;
      request_release <= 1'b0;
    end else begin
      read_beat <= read_beat + {4'd0, issue};
      reserved <= reserved + {3'd0, issue} - {3'd0, pop};
      request_read <= issue ? 8'b0000_0001 << part : 8'b0000_0000;
      request_pair <= read_beat[1:0];
      request_release <= issue & (read_beat[1:0] == 2'd3);
    end
  end

  // QUEUE
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fill;
  logic [4:0]  write_beat;
  logic        write;
  logic [64:0] written;
  logic [64:0] entry [DEPTH];

  assign write = west_valid | east_valid;
  assign written = {write_beat == 5'd31, west_valid ? west_data : east_data};

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [64:0] stored;

    mxu_clock_gate u_gate (
      .clk         (clk),
      .reset       (reset),
      .enable      (write & (write_pointer == index[2:0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= written;
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      write_beat <= '0;
    end else begin
      write_pointer <= write_pointer + {2'd0, write};
      read_pointer <= read_pointer + {2'd0, pop};
      fill <= fill + {3'd0, write} - {3'd0, pop};
      write_beat <= write_beat + {4'd0, write};
    end
  end

  assign head_valid = fill != 4'd0;
  assign head_data = entry[read_pointer][63:0];
  assign head_last = entry[read_pointer][64];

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
  queue_never_overflows : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) write && !pop |-> fill < 4'(DEPTH)
  );

  pop_only_a_filled_queue : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) pop |-> head_valid
  );

  one_half_at_a_time : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) !(west_valid && east_valid)
  );

endmodule
