// Core-domain registers and the core side of the ring access handshake.
module top_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        request,            // from the ring domain
  input  logic [3:0]  word_address,       // held by the ring domain while the request is up
  input  logic        word_write,
  input  logic [31:0] word_data,
  output logic        acknowledge,
  output logic [31:0] read_data,          // held while the acknowledge is up
  input  logic        wt_early,
  input  logic        wt_missing,
  input  logic        row_long,
  input  logic        group_short,
  input  logic        row_done,
  input  logic [1:0]  loaded,
  input  logic        compute_buffer,
  input  logic        load_buffer,
  output logic [3:0]  config_value
);

  localparam logic [31:0] IDENTITY = 32'h4D58_5501;

  // HANDSHAKE
  // The handshake runs through a core reset, so an access made before the
  // reset keeps its acknowledge and read data, and a request that arrives
  // during the reset waits for it to end.
  logic request_seen;
  logic access;

  mxu_sync u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign access = request_seen & ~acknowledge & ~reset;

  always_ff @(posedge clk) begin
    if (!request_seen) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end
  end

  // REGISTERS
  logic [3:0]  sticky;
  logic [31:0] rows;
  logic [31:0] scratch;
  logic        write_access;
  logic [3:0]  status_clear;
  logic [3:0]  status_set;

  assign write_access = access & word_write;
  assign status_clear = (write_access && word_address == 4'h1) ? word_data[3:0] : 4'h0;
  assign status_set = {group_short, row_long, wt_missing, wt_early};

  // An event in the same cycle as a write that clears its bit stays set.
  always_ff @(posedge clk) begin
    if (reset) begin
      config_value <= '0;
      sticky <= '0;
      rows <= '0;
      scratch <= '0;
    end else begin
      sticky <= (sticky & ~status_clear) | status_set;
      rows <= rows + {31'd0, row_done};
      if (write_access && word_address == 4'h0) begin
        config_value <= word_data[3:0];
      end
      if (write_access && word_address == 4'h4) begin
        scratch <= word_data;
      end
    end
  end

  // READ DATA
  logic [31:0] register_value;

  always_comb begin
    case (word_address)
      4'h0: register_value = {28'd0, config_value};
      4'h1: register_value = {24'd0, load_buffer, compute_buffer, loaded, sticky};
      4'h2: register_value = rows;
      4'h3: register_value = IDENTITY;
      4'h4: register_value = scratch;
      default: register_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= word_write ? word_data : register_value;
    end
  end

endmodule
