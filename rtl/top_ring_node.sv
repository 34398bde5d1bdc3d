// Ring node: passes packets on, and takes this tile's accesses off the ring.
module top_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic        ring_in_done,
  input  logic        ring_in_write,
  input  logic [5:0]  ring_in_hop,
  input  logic [3:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_done,
  output logic        ring_out_write,
  output logic [5:0]  ring_out_hop,
  output logic [3:0]  ring_out_addr,
  output logic [31:0] ring_out_data,
  output logic        request,            // to the core
  output logic [3:0]  word_address,
  output logic        word_write,
  output logic [31:0] word_data,
  input  logic        acknowledge,        // from the core
  input  logic [31:0] read_data           // from the core, held while the acknowledge is up
);

  // INPUT PORT REGISTERS
  logic        in_valid;
  logic        in_done;
  logic        in_write;
  logic [5:0]  in_hop;
  logic [3:0]  in_addr;
  logic [31:0] in_data;

  // Only the valid bit is reset, so a packet presented while the ring is in
  // reset is lost.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
    in_done <= ring_in_done;
    in_write <= ring_in_write;
    in_hop <= ring_in_hop;
    in_addr <= ring_in_addr;
    in_data <= ring_in_data;
  end

  // ACKNOWLEDGE
  logic acknowledge_seen;

  mxu_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // ROUTING
  logic for_this_tile;
  logic open_access;
  logic take;
  logic respond;
  logic pass;

  assign for_this_tile = in_valid & ~in_done & (in_hop == 6'd0);
  assign open_access = request | acknowledge_seen;
  assign take = for_this_tile & ~open_access;
  assign respond = request & acknowledge_seen & ~in_valid;
  assign pass = in_valid & ~take;

  // RING STAGE
  // The stage runs on the falling edge, so that neither half of the hop from
  // port register to port register needs hold delay cells.
  logic        stage_valid;
  logic        stage_done;
  logic        stage_write;
  logic [5:0]  stage_hop;
  logic [3:0]  stage_addr;
  logic [31:0] stage_data;

  always_ff @(negedge ring_clk) begin
    if (ring_reset) begin
      stage_valid <= 1'b0;
      stage_done <= 1'b0;
      stage_write <= 1'b0;
      stage_hop <= '0;
      stage_addr <= '0;
      stage_data <= '0;
    end else if (respond) begin
      stage_valid <= 1'b1;
      stage_done <= 1'b1;
      stage_write <= word_write;
      stage_hop <= 6'd0;
      stage_addr <= word_address;
      stage_data <= read_data;
    end else begin
      stage_valid <= pass;
      stage_done <= in_done;
      stage_write <= in_write;
      stage_hop <= (in_done || in_hop == 6'd0) ? in_hop : in_hop - 6'd1;
      stage_addr <= in_addr;
      stage_data <= in_data;
    end
  end

  // TRANSFER
  // A ring reset drops the request first and clears the word one edge later,
  // so a request that the core has already seen never meets a changing word.
  always_ff @(negedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (respond) begin
      request <= 1'b0;
    end
  end

  always_ff @(negedge ring_clk) begin
    if (ring_reset && !request) begin
      word_address <= '0;
      word_write <= 1'b0;
      word_data <= '0;
    end else if (take) begin
      word_address <= in_addr;
      word_write <= in_write;
      word_data <= in_data;
    end
  end

  // OUTPUT PORT REGISTERS
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= stage_valid;
    ring_out_done <= stage_done;
    ring_out_write <= stage_write;
    ring_out_hop <= stage_hop;
    ring_out_addr <= stage_addr;
    ring_out_data <= stage_data;
  end

endmodule
