// Header parser with match table
//
// Frames arrive on clk_rx, and the first 96 bytes of each are captured and
// parsed into one metadata word: offsets, protocol flags, the 5-tuple and
// errors. The words cross to the output domain through a dual-clock FIFO, where
// a match table loaded over the register bus gives each one a class. The output
// domain runs on clk_out, or on clk_rx divided by two.

module hdrparse
  import hdrparse_pkg::*;
#(
`ifdef HDRPARSE_REDUCED
  parameter int DATA_BYTES   = 4,
  parameter int NUM_RULES    = 2,
  parameter int ADDRESS_BITS = 32,
  parameter int STAT_WIDTH   = 12,
`else
  parameter int DATA_BYTES   = 8,
  parameter int NUM_RULES    = 8,
  parameter int ADDRESS_BITS = 128,
  parameter int STAT_WIDTH   = 16,
`endif
  parameter int FIFO_DEPTH   = 4,
  localparam int EMPTY_BITS  = $clog2(DATA_BYTES),
  localparam int META_BITS   = FIELD_BITS + 2 * ADDRESS_BITS
) (
  input  logic                    clk_rx,
  input  logic                    clk_out,
  input  logic                    rst_rx_n,
  input  logic                    rst_out_n,
  input  logic                    out_clk_sel,
  output logic                    out_phase,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic                    in_sop,
  input  logic                    in_eop,
  input  logic [EMPTY_BITS-1:0]   in_empty,
  input  logic [DATA_BYTES*8-1:0] in_data,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [META_BITS-1:0]    out_meta,
  output logic [7:0]              out_class,
  output logic                    out_hit,
  output logic [3:0]              out_rule,

  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [7:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata
);
  localparam int WINDOW_BYTES = 96;

  // output clock: clk_out, or clk_rx divided by two
  logic out_div_q, out_div_q_n, out_div_clock, out_clock, divider_rst_n;

  sg13g2_dfrbp_1 u_out_div_ff (.CLK(clk_rx), .D(out_div_q_n), .RESET_B(divider_rst_n), .Q(out_div_q), .Q_N(out_div_q_n));
  sg13g2_buf_1   u_out_div_buf (.A(out_div_q), .X(out_div_clock));
  sg13g2_mux2_1  u_out_clk_mux (.A0(clk_out), .A1(out_div_clock), .S(out_clk_sel), .X(out_clock));

  // out_phase is high in the clk_rx cycles in which the divided clock is high.
  always_ff @(posedge clk_rx or negedge divider_rst_n)
    if (!divider_rst_n) out_phase <= 1'b0;
    else                out_phase <= out_div_q_n;

  // resets
  logic rx_rst_n, out_rst_n, rx_reset_seen_n, rx_alive_meta, rx_alive;

  hdrparse_reset_sync u_rx_reset      (.clk(clk_rx),    .arst_n(rst_rx_n),  .rst_n(rx_rst_n));
  hdrparse_reset_sync u_divider_reset (.clk(clk_rx),    .arst_n(rst_out_n), .rst_n(divider_rst_n));
  hdrparse_reset_sync u_out_reset     (.clk(out_clock), .arst_n(rst_out_n), .rst_n(out_rst_n));
  hdrparse_reset_sync u_rx_status     (.clk(out_clock), .arst_n(rst_rx_n),  .rst_n(rx_reset_seen_n));

  // STATUS takes the receive reset through two more flops, so that the
  // register read never samples it as it falls.
  always_ff @(posedge out_clock)
    {rx_alive, rx_alive_meta} <= {rx_alive_meta, rx_reset_seen_n};

  // receive domain
  logic                      pending, take, parser_busy, meta_valid, fifo_full, fifo_push;
  logic [WINDOW_BYTES*8-1:0] window;
  logic [15:0]               length;
  logic [META_BITS-1:0]      meta;

  hdrparse_capture #(.DATA_BYTES(DATA_BYTES), .WINDOW_BYTES(WINDOW_BYTES)) u_capture (
    .clk(clk_rx), .rst_n(rx_rst_n),
    .in_valid(in_valid), .in_ready(in_ready), .in_sop(in_sop), .in_eop(in_eop), .in_empty(in_empty),
    .in_data(in_data),
    .pending(pending), .window(window), .length(length), .take(take), .parser_busy(parser_busy)
  );

  hdrparse_parser #(.WINDOW_BYTES(WINDOW_BYTES), .ADDRESS_BITS(ADDRESS_BITS)) u_parser (
    .clk(clk_rx), .rst_n(rx_rst_n),
    .pending(pending), .window(window), .length(length), .take(take), .busy(parser_busy),
    .meta_valid(meta_valid), .meta(meta), .meta_taken(fifo_push)
  );

  assign fifo_push = meta_valid && !fifo_full;

  // crossing
  logic                 fifo_empty, fifo_pop;
  logic [META_BITS-1:0] fifo_data;

  // A reset of either domain empties both sides of the FIFO.
  hdrparse_async_fifo #(.WIDTH(META_BITS), .DEPTH(FIFO_DEPTH)) u_fifo (
    .write_clk(clk_rx), .write_rst_n(rx_rst_n), .push(fifo_push), .write_data(meta), .full(fifo_full),
    .read_clk(out_clock), .read_rst_n(out_rst_n), .pop(fifo_pop), .empty(fifo_empty),
    .read_data(fifo_data)
  );

  // output domain
  logic [NUM_RULES-1:0][KEY_BITS-1:0] rule_value, rule_mask;
  logic [NUM_RULES-1:0]               rule_enable;
  logic [NUM_RULES-1:0][7:0]          rule_class;
  logic [7:0]                         default_class;
  meta_fields_t                       out_fields;

  hdrparse_output #(.NUM_RULES(NUM_RULES), .ADDRESS_BITS(ADDRESS_BITS)) u_output (
    .clk(out_clock), .rst_n(out_rst_n),
    .fifo_empty(fifo_empty), .fifo_data(fifo_data), .fifo_pop(fifo_pop),
    .rule_value(rule_value), .rule_mask(rule_mask), .rule_enable(rule_enable), .rule_class(rule_class),
    .default_class(default_class),
    .out_ready(out_ready), .out_valid(out_valid), .out_meta(out_meta), .out_class(out_class),
    .out_hit(out_hit), .out_rule(out_rule)
  );

  assign out_fields = meta_fields_t'(out_meta[FIELD_BITS-1:0]);

  hdrparse_regs #(.NUM_RULES(NUM_RULES), .STAT_WIDTH(STAT_WIDTH)) u_regs (
    .clk(out_clock), .rst_n(out_rst_n),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .rx_alive(rx_alive),
    .sent(out_valid && out_ready),
    .sent_error(out_fields.checksum_error || out_fields.header_error || out_fields.truncated),
    .sent_hit(out_hit), .sent_rule(out_rule),
    .rule_value(rule_value), .rule_mask(rule_mask), .rule_enable(rule_enable), .rule_class(rule_class),
    .default_class(default_class)
  );
endmodule
