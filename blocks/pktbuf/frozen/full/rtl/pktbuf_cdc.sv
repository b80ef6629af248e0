// Handshake targets for configuration and counter reads

// Takes a held configuration bus on each request and acknowledges it
// (four-phase, so either side may be reset mid-transfer).
//
// handshake_rst_n is asserted by a reset of either this domain or the register
// domain. It leaves the request synchronizer and ack high, so ack falls only
// once the request has been seen low after the reset, and an abandoned request
// still in the synchronizer is never answered.
module pktbuf_config_target #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] DEFAULT = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             handshake_rst_n,
  input  logic             request,
  input  logic [WIDTH-1:0] bus,
  output logic             ack,
  output logic [WIDTH-1:0] config_out
);
  logic request_sync;

  pktbuf_sync_bit #(.RESET(1'b1)) u_request_sync (
    .clk(clk), .rst_n(handshake_rst_n), .d(request), .q(request_sync)
  );

  always_ff @(posedge clk or negedge handshake_rst_n)
    if (!handshake_rst_n)         ack <= 1'b1;
    else if (request_sync && !ack) ack <= 1'b1;
    else if (!request_sync)        ack <= 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                    config_out <= DEFAULT;
    else if (request_sync && !ack) config_out <= bus;
endmodule

// Samples one counter, chosen by the held index, into a held data register.
// Its handshake resets as pktbuf_config_target's.
module pktbuf_read_target #(
  parameter int COUNT = 4,
  parameter int WIDTH = 32,
  localparam int INDEX_BITS = COUNT > 1 ? $clog2(COUNT) : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   handshake_rst_n,
  input  logic                   request,
  input  logic [INDEX_BITS-1:0]  index,
  input  logic [COUNT*WIDTH-1:0] counters,
  output logic                   ack,
  output logic [WIDTH-1:0]       data
);
  logic request_sync;

  pktbuf_sync_bit #(.RESET(1'b1)) u_request_sync (
    .clk(clk), .rst_n(handshake_rst_n), .d(request), .q(request_sync)
  );

  always_ff @(posedge clk or negedge handshake_rst_n)
    if (!handshake_rst_n)         ack <= 1'b1;
    else if (request_sync && !ack) ack <= 1'b1;
    else if (!request_sync)        ack <= 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                    data <= '0;
    else if (request_sync && !ack) data <= counters[index*WIDTH +: WIDTH];
endmodule
