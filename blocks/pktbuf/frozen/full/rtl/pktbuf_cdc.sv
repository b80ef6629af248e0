// Handshake targets for configuration and counter reads

// Takes a held configuration bus on each request and acknowledges it
// (four-phase, so either side may be reset mid-transfer).
module pktbuf_config_target #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] DEFAULT = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,
  input  logic [WIDTH-1:0] bus,
  output logic             ack,
  output logic [WIDTH-1:0] config_out
);
  logic request_sync;

  pktbuf_sync_bit u_request_sync (.clk(clk), .rst_n(rst_n), .d(request), .q(request_sync));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ack        <= 1'b0;
      config_out <= DEFAULT;
    end else if (request_sync && !ack) begin
      ack        <= 1'b1;
      config_out <= bus;
    end else if (!request_sync) begin
      ack <= 1'b0;
    end
endmodule

// Samples one counter, chosen by the held index, into a held data register.
module pktbuf_read_target #(
  parameter int COUNT = 4,
  parameter int WIDTH = 32,
  localparam int INDEX_BITS = COUNT > 1 ? $clog2(COUNT) : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   request,
  input  logic [INDEX_BITS-1:0]  index,
  input  logic [COUNT*WIDTH-1:0] counters,
  output logic                   ack,
  output logic [WIDTH-1:0]       data
);
  logic request_sync;

  pktbuf_sync_bit u_request_sync (.clk(clk), .rst_n(rst_n), .d(request), .q(request_sync));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ack  <= 1'b0;
      data <= '0;
    end else if (request_sync && !ack) begin
      ack  <= 1'b1;
      data <= counters[index*WIDTH +: WIDTH];
    end else if (!request_sync) begin
      ack <= 1'b0;
    end
endmodule
