// Dual-clock FIFO with Gray-coded pointers
//
// A reset of either side empties both. The reset side raises a notice at once
// and, once out of reset, a flush request, and the other side holds while it
// sees either, empties itself and returns the request as an acknowledge (the
// read side only once its reader is idle). The request handshakes are reset
// only while both domains are in reset, so a reset that comes during a flush
// starts a new one once the acknowledge of the old one has fallen. The read
// side peeks at the head entry and pops it separately.

module pktbuf_async_fifo #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 16,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 write_handshake_rst_n,
  input  logic                 push,
  input  logic [WIDTH-1:0]     write_data,
  output logic [ADDR_BITS:0]   used,
  output logic                 write_flush_n,

  input  logic                 read_clk,
  input  logic                 read_rst_n,
  input  logic                 read_handshake_rst_n,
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
  logic write_wanted, write_notice, write_request, write_ack_meta, write_ack;
  logic read_notice_meta, read_notice_seen, read_request_meta, read_request_seen;
  logic read_wanted, read_notice, read_request, read_ack_meta, read_ack;
  logic write_notice_meta, write_notice_seen, write_request_meta, write_request_seen, write_request_done;
  logic write_raise, read_raise, write_clear, read_clear;

  // A side's own reset raises its notice and marks a flush as wanted. The
  // request rises once that side is out of reset and the acknowledge of the
  // previous request has fallen, and the notice falls with the first request
  // raised after the last reset, once it is acknowledged.
  assign write_raise = write_wanted && write_rst_n && !write_request && !write_ack;
  assign read_raise  = read_wanted && read_rst_n && !read_request && !read_ack;

  always_ff @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n) begin
      write_wanted <= 1'b1;
      write_notice <= 1'b1;
    end else begin
      if (write_raise) write_wanted <= 1'b0;
      if (write_request && write_ack && !write_wanted) write_notice <= 1'b0;
    end

  always_ff @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n) begin
      read_wanted <= 1'b1;
      read_notice <= 1'b1;
    end else begin
      if (read_raise) read_wanted <= 1'b0;
      if (read_request && read_ack && !read_wanted) read_notice <= 1'b0;
    end

  always_ff @(posedge write_clk or negedge write_handshake_rst_n)
    if (!write_handshake_rst_n) begin
      write_request     <= 1'b0;
      write_ack_meta    <= 1'b0;
      write_ack         <= 1'b0;
      read_notice_meta  <= 1'b0;
      read_notice_seen  <= 1'b0;
      read_request_meta <= 1'b0;
      read_request_seen <= 1'b0;
    end else begin
      write_request     <= write_request ? !write_ack : write_raise;
      write_ack_meta    <= write_request_done;
      write_ack         <= write_ack_meta;
      read_notice_meta  <= read_notice;
      read_notice_seen  <= read_notice_meta;
      read_request_meta <= read_request;
      read_request_seen <= read_request_meta;
    end

  always_ff @(posedge read_clk or negedge read_handshake_rst_n)
    if (!read_handshake_rst_n) begin
      read_request       <= 1'b0;
      read_ack_meta      <= 1'b0;
      read_ack           <= 1'b0;
      write_notice_meta  <= 1'b0;
      write_notice_seen  <= 1'b0;
      write_request_meta <= 1'b0;
      write_request_seen <= 1'b0;
      write_request_done <= 1'b0;
    end else begin
      read_request       <= read_request ? !read_ack : read_raise;
      read_ack_meta      <= read_request_seen;
      read_ack           <= read_ack_meta;
      write_notice_meta  <= write_notice;
      write_notice_seen  <= write_notice_meta;
      write_request_meta <= write_request;
      write_request_seen <= write_request_meta;
      write_request_done <= write_request_seen && read_idle;
    end

  // Each side is held while its own notice, request or acknowledge is up or it
  // sees the other side's notice or request. It clears its pointers only while
  // it knows that the other side is held, so a running side never samples a
  // Gray pointer that jumps.
  assign write_clear   = read_notice_seen || read_request_seen || write_ack;
  assign write_flush_n = !(write_notice || write_request || write_clear);
  assign read_clear    = write_notice_seen || write_request_seen || read_ack;
  assign read_flush_n  = !(read_notice || read_request || read_clear);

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
