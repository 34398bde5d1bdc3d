// Result buffer of two finished rows and the read port toward the collector.
module part_results
  import mxu_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     row_done,
  input  logic [COLUMNS-1:0][31:0] results,
  input  logic                     pr_rd,
  input  logic [1:0]               pr_pair,
  input  logic                     pr_release,
  output logic                     pr_valid,
  output logic [63:0]              pr_data
);

  // PORT REGISTER
  logic       request_read;
  logic [1:0] request_pair;
  logic       request_release;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_read <= 1'b0;
      request_pair <= '0;
      request_release <= 1'b0;
    end else begin
      request_read <= pr_rd;
      request_pair <= pr_pair;
      request_release <= pr_release;
    end
  end

  // OCCUPANCY
  logic [1:0] row_count;
  logic [1:0] row_count_next;
  logic       write_pointer;
  logic       read_pointer;
  logic       read_taken;
  logic       row_freed;

  // A read with no finished row is dropped, so pr_data never shows an unwritten entry.
  assign read_taken = request_read & (row_count != 2'd0);
  assign row_freed = read_taken & request_release;
  assign row_count_next = row_count + {1'b0, row_done} - {1'b0, row_freed};

  always_ff @(posedge clk) begin
    if (reset) begin
      row_count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      pr_valid <= 1'b0;
    end else begin
      row_count <= row_count_next;
      pr_valid <= row_count_next != 2'd0;
      if (row_done) begin
        write_pointer <= ~write_pointer;
      end
      if (row_freed) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // ENTRIES
  logic [1:0][COLUMNS-1:0][31:0] entry;

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic                     entry_clk;
    logic [COLUMNS-1:0][31:0] entry_data;

    mxu_clock_gate u_gate (
      .clk         (clk),
      .reset       (reset),
      .enable      (row_done & (write_pointer == index[0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= results;
    end

    assign entry[index] = entry_data;
  end

  // READ DATA
  logic data_clk;

  mxu_clock_gate u_data_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (reset) begin
      pr_data <= '0;
    end else begin
      pr_data <= {entry[read_pointer][{request_pair, 1'b1}], entry[read_pointer][{request_pair, 1'b0}]};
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

  // The issue rule holds a third row back until one is released.
  no_overflow : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checking) row_done |-> row_count != 2'd2 || row_freed
  );

endmodule
