// Dual-clock FIFO with Gray-coded pointers
//
// Each side is reset on its own, and the caller resets both whenever either
// domain enters reset. A side whose own domain keeps running is reset on an
// edge of its clock, so its outputs change only on that clock.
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

  input  logic                 read_clk,
  input  logic                 read_rst_n,
  input  logic                 pop,
  output logic                 empty,
  output logic [WIDTH-1:0]     read_data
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

  // write side
  always_ff @(posedge write_clk)
    if (push) entries[write_bin[ADDR_BITS-1:0]] <= write_data;

  always_ff @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n) begin
      write_bin      <= '0;
      write_gray     <= '0;
      read_gray_meta <= '0;
      read_gray_sync <= '0;
    end else begin
      if (push) begin
        write_bin  <= write_bin + 1'b1;
        write_gray <= to_gray(write_bin + 1'b1);
      end
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;
    end

  assign used = write_bin - to_binary(read_gray_sync);

  // read side
  always_ff @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n) begin
      read_bin        <= '0;
      read_gray       <= '0;
      write_gray_meta <= '0;
      write_gray_sync <= '0;
    end else begin
      if (pop) begin
        read_bin  <= read_bin + 1'b1;
        read_gray <= to_gray(read_bin + 1'b1);
      end
      write_gray_meta <= write_gray;
      write_gray_sync <= write_gray_meta;
    end

  assign empty     = read_gray == write_gray_sync;
  assign read_data = entries[read_bin[ADDR_BITS-1:0]];
endmodule
