// Dual-clock FIFO with Gray-coded pointers
//
// Each side is reset by its own domain, and a reset of either side empties
// both. The reset side raises a flush request, the other side sees it through
// a synchronizer, empties itself on its own clock and returns the request as
// an acknowledge, and only then does the reset side let go. The read side
// returns the write side's request only once the reader reports idle, so the
// write side stays held until the last word of an earlier packet has left.
// The read side peeks at the head entry and pops it separately.

module pktbuf_async_fifo #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 16,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 push,
  input  logic [WIDTH-1:0]     write_data,
  output logic [ADDR_BITS:0]   used,
  output logic                 write_flush_n,

  input  logic                 read_clk,
  input  logic                 read_rst_n,
  input  logic                 pop,
  input  logic                 read_idle,
  output logic                 empty,
  output logic [WIDTH-1:0]     read_data,
  output logic                 read_flush_n
);
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [ADDR_BITS:0] write_bin, write_gray, read_gray_meta, read_gray_sync;
  logic [ADDR_BITS:0] read_bin, read_gray, write_gray_meta, write_gray_sync;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] to_binary(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] value;
    value[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // flush handshake
  logic write_request, read_request_meta, read_request_seen, write_ack_meta, write_ack;
  logic read_request, write_request_meta, write_request_seen, write_request_done, read_ack_meta, read_ack;
  logic write_clear, read_clear;

  always_ff @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n) begin
      write_request     <= 1'b1;
      read_request_meta <= 1'b0;
      read_request_seen <= 1'b0;
      write_ack_meta    <= 1'b0;
      write_ack         <= 1'b0;
    end else begin
      write_request     <= write_request && !write_ack;
      read_request_meta <= read_request;
      read_request_seen <= read_request_meta;
      write_ack_meta    <= write_request_done;
      write_ack         <= write_ack_meta;
    end

  always_ff @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n) begin
      read_request       <= 1'b1;
      write_request_meta <= 1'b0;
      write_request_seen <= 1'b0;
      write_request_done <= 1'b0;
      read_ack_meta      <= 1'b0;
      read_ack           <= 1'b0;
    end else begin
      read_request       <= read_request && !read_ack;
      write_request_meta <= write_request;
      write_request_seen <= write_request_meta;
      write_request_done <= write_request_seen && read_idle;
      read_ack_meta      <= read_request_seen;
      read_ack           <= read_ack_meta;
    end

  // Each side is held while its own request or acknowledge is up or the other
  // side's request is seen. It clears its pointers only while it knows that the
  // other side is held, so a running side never samples a Gray pointer that
  // jumps.
  assign write_clear   = read_request_seen || write_ack;
  assign write_flush_n = !(write_request || write_clear);
  assign read_clear    = read_ack || write_request_seen;
  assign read_flush_n  = !(read_request || read_clear);

  // write side
  always_ff @(posedge write_clk)
    if (push) entries[write_bin[ADDR_BITS-1:0]] <= write_data;

  // The pointer that the read side samples has no asynchronous clear, so a
  // core reset leaves it still until the read side is held.
  always_ff @(posedge write_clk)
    if (write_clear) write_gray <= '0;
    else if (push)   write_gray <= to_gray(write_bin + 1'b1);

  always_ff @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n) begin
      write_bin      <= '0;
      read_gray_meta <= '0;
      read_gray_sync <= '0;
    end else if (write_clear) begin
      write_bin      <= '0;
      read_gray_meta <= '0;
      read_gray_sync <= '0;
    end else begin
      if (push) write_bin <= write_bin + 1'b1;
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;
    end

  assign used = write_bin - to_binary(read_gray_sync);

  // read side, whose pointer to the write side likewise waits for it
  always_ff @(posedge read_clk)
    if (read_clear) read_gray <= '0;
    else if (pop)   read_gray <= to_gray(read_bin + 1'b1);

  always_ff @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n) begin
      read_bin        <= '0;
      write_gray_meta <= '0;
      write_gray_sync <= '0;
    end else if (read_clear) begin
      read_bin        <= '0;
      write_gray_meta <= '0;
      write_gray_sync <= '0;
    end else begin
      if (pop) read_bin <= read_bin + 1'b1;
      write_gray_meta <= write_gray;
      write_gray_sync <= write_gray_meta;
    end

  assign empty     = read_gray == write_gray_sync;
  assign read_data = entries[read_bin[ADDR_BITS-1:0]];
endmodule
