// Handshake targets for configuration and counter reads

// Takes a held configuration bus on each request and acknowledges it
// (four-phase). The handshake is reset only when this domain and the register
// domain are both in reset, so a reset of either one alone lets a transfer in
// flight finish and never shows the other side a request or acknowledge that
// jumps. A copy taken while this domain is in reset is lost in config_out.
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

  pktbuf_sync_bit u_request_sync (.clk(clk), .rst_n(handshake_rst_n), .d(request), .q(request_sync));

  always_ff @(posedge clk or negedge handshake_rst_n)
    if (!handshake_rst_n)          ack <= 1'b0;
    else if (request_sync && !ack) ack <= 1'b1;
    else if (!request_sync)        ack <= 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                    config_out <= DEFAULT;
    else if (request_sync && !ack) config_out <= bus;
endmodule

// Samples one counter, chosen by the held index, into a held data register.
// Its handshake resets as pktbuf_config_target's. The data register has no
// reset, because the register domain may be taking it when this domain's reset
// comes.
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
  logic request_sync, sampled;

  pktbuf_sync_bit u_request_sync (.clk(clk), .rst_n(handshake_rst_n), .d(request), .q(request_sync));

  // A reset of this domain may clear the counters on the very edge that
  // samples them. The acknowledge therefore follows one edge after the sample,
  // and a reset seen in between takes the sample again.
  always_ff @(posedge clk or negedge handshake_rst_n)
    if (!handshake_rst_n) begin
      sampled <= 1'b0;
      ack     <= 1'b0;
    end else if (!request_sync) begin
      sampled <= 1'b0;
      ack     <= 1'b0;
    end else if (!ack) begin
      if (!sampled)   sampled <= 1'b1;
      else if (!rst_n) sampled <= 1'b0;
      else            ack     <= 1'b1;
    end

  always_ff @(posedge clk)
    if (request_sync && !ack && !sampled) data <= counters[index*WIDTH +: WIDTH];
endmodule
