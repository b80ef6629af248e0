// Egress framing for one port
//
// Words are taken from the FIFO into the output register, and a CRC-32 of the
// packet is sent after its last stored word with eop. The last FIFO entry is
// popped only when that CRC word has been taken, so the core sees the FIFO
// empty once the packet has fully left, and idle tells the FIFO's flush the
// same of an error word. A token bucket can limit the word rate.

module pktbuf_egress #(
  parameter int STAT_WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush_n,

  input  logic                  fifo_empty,
  input  logic [33:0]           fifo_data,
  output logic                  fifo_pop,
  output logic                  idle,

  input  logic                  shaper_enable,
  input  logic [7:0]            shaper_rate,

  input  logic                  out_ready,
  output logic                  out_valid,
  output logic                  out_sop,
  output logic                  out_eop,
  output logic                  out_err,
  output logic [31:0]           out_data,

  output logic [STAT_WIDTH-1:0] sent_packets,
  output logic [STAT_WIDTH-1:0] error_packets,
  output logic [STAT_WIDTH-1:0] sent_bytes
);
  localparam logic [9:0] TOKEN_LIMIT = 10'd1023;
  localparam logic [9:0] WORD_COST   = 10'd256;

  typedef enum logic [1:0] {IDLE, BODY, CRC, DONE} state_t;

  // reflected CRC-32, low byte of the word first
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 32; i++)
      value = (value >> 1) ^ (value[0] ^ data[i] ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  state_t      state, next_state;
  logic [31:0] crc, next_crc;
  logic [9:0]  tokens;
  logic        load_ok, shaper_ok, word_ready, load, spend;
  logic        load_sop, load_eop, load_err;
  logic [31:0] load_data;
  logic        entry_eop, cut, next_cut;

  assign entry_eop  = fifo_data[32];
  assign idle       = state == IDLE && !out_valid;
  assign load_ok    = !out_valid || out_ready;
  assign shaper_ok  = !shaper_enable || tokens >= WORD_COST;
  assign word_ready = flush_n && !fifo_empty && load_ok && shaper_ok;

  always_comb begin
    next_state = state;
    next_crc   = crc;
    next_cut   = cut;
    fifo_pop   = 1'b0;
    load       = 1'b0;
    spend      = 1'b0;
    load_sop   = 1'b0;
    load_eop   = 1'b0;
    load_err   = 1'b0;
    load_data  = fifo_data[31:0];

    case (state)
      // the header is never the last stored word
      IDLE:
        if (word_ready) begin
          load       = 1'b1;
          spend      = 1'b1;
          load_sop   = 1'b1;
          fifo_pop   = 1'b1;
          next_crc   = crc_word(32'hFFFFFFFF, fifo_data[31:0]);
          next_state = BODY;
        end

      BODY, CRC:
        // A core reset cuts the packet short with an error word. The cut is
        // kept while the receiver stalls, because flush_n may rise again first.
        if (!flush_n || cut) begin
          if (load_ok) begin
            load       = 1'b1;
            load_data  = 32'd0;
            load_eop   = 1'b1;
            load_err   = 1'b1;
            next_cut   = 1'b0;
            next_state = IDLE;
          end else begin
            next_cut   = 1'b1;
          end
        end else if (state == CRC) begin
          if (load_ok && shaper_ok) begin
            load       = 1'b1;
            spend      = 1'b1;
            load_data  = ~crc;
            load_eop   = 1'b1;
            next_state = DONE;
          end
        end else if (word_ready) begin
          load     = 1'b1;
          spend    = 1'b1;
          next_crc = crc_word(crc, fifo_data[31:0]);
          if (entry_eop) begin
            next_state = CRC;
          end else begin
            fifo_pop = 1'b1;
          end
        end

      DONE:
        if (!flush_n) begin
          next_state = IDLE;
        end else if (out_valid && out_ready) begin
          fifo_pop   = 1'b1;
          next_state = IDLE;
        end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state     <= IDLE;
      cut       <= 1'b0;
      crc       <= '0;
      tokens    <= '0;
      out_valid <= 1'b0;
      out_sop   <= 1'b0;
      out_eop   <= 1'b0;
      out_err   <= 1'b0;
      out_data  <= '0;
    end else begin
      state <= next_state;
      cut   <= next_cut;
      crc   <= next_crc;

      // token bucket
      if (11'(tokens) + 11'(shaper_rate) > 11'(TOKEN_LIMIT))
        tokens <= TOKEN_LIMIT - (spend && shaper_enable ? WORD_COST : 10'd0);
      else
        tokens <= tokens + 10'(shaper_rate) - (spend && shaper_enable ? WORD_COST : 10'd0);

      if (load) begin
        out_valid <= 1'b1;
        out_sop   <= load_sop;
        out_eop   <= load_eop;
        out_err   <= load_err;
        out_data  <= load_data;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end

  // port statistics
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sent_packets  <= '0;
      error_packets <= '0;
      sent_bytes    <= '0;
    end else if (out_valid && out_ready) begin
      sent_bytes <= sent_bytes + STAT_WIDTH'(4);
      if (out_eop && out_err)  error_packets <= error_packets + 1'b1;
      if (out_eop && !out_err) sent_packets  <= sent_packets + 1'b1;
    end
endmodule
