// Ingress port
//
// The header word is held until the destination port grants its write
// channel and a free slot, then the packet is written word by word into that
// slot. At eop the payload count is compared with the header's length field
// and the packet is committed to its queue or dropped.

module pktbuf_ingress #(
  parameter int NUM_PORTS   = 4,
  parameter int NUM_CLASSES = 8,
  parameter int SLOT_WORDS  = 32,
  localparam int OFFSET_BITS = $clog2(SLOT_WORDS),
  localparam int CLASS_BITS  = NUM_CLASSES > 1 ? $clog2(NUM_CLASSES) : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic                   in_sop,
  input  logic                   in_eop,
  input  logic [31:0]            in_data,
  output logic                   in_ready,

  output logic [NUM_PORTS-1:0]   request,
  input  logic                   granted,

  output logic                   write_valid,
  output logic [OFFSET_BITS-1:0] write_offset,
  output logic [31:0]            write_data,

  output logic                   commit_valid,
  output logic                   commit_good,
  output logic [CLASS_BITS-1:0]  commit_class,
  output logic [7:0]             commit_length
);
  typedef enum logic [1:0] {IDLE, WAIT_GRANT, DATA} state_t;

  state_t state;
  logic [31:0] header;
  logic header_eop;
  logic [OFFSET_BITS:0] count;

  // header fields
  logic [3:0] destination;
  logic [7:0] length;
  assign destination   = header[3:0] & 4'(NUM_PORTS - 1);
  assign length        = header[23:16];
  assign commit_class  = CLASS_BITS'(header[10:8] & 3'(NUM_CLASSES - 1));
  assign commit_length = length;

  assign in_ready = rst_n && state != WAIT_GRANT;

  for (genvar d = 0; d < NUM_PORTS; d++) begin : g_request
    assign request[d] = state == WAIT_GRANT && destination == 4'(d);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= IDLE;
      header       <= '0;
      header_eop   <= 1'b0;
      count        <= '0;
      write_valid  <= 1'b0;
      write_offset <= '0;
      write_data   <= '0;
      commit_valid <= 1'b0;
      commit_good  <= 1'b0;
    end else begin
      write_valid  <= 1'b0;
      commit_valid <= 1'b0;

      case (state)
        // words outside a packet are discarded
        IDLE:
          if (in_valid && in_sop) begin
            header     <= in_data;
            header_eop <= in_eop;
            state      <= WAIT_GRANT;
          end

        WAIT_GRANT:
          if (granted) begin
            write_valid  <= 1'b1;
            write_offset <= '0;
            write_data   <= header;
            count        <= '0;
            if (header_eop) begin
              commit_valid <= 1'b1;
              commit_good  <= 1'b0;
              state        <= IDLE;
            end else begin
              state <= DATA;
            end
          end

        DATA:
          if (in_valid) begin
            if (int'(count) < SLOT_WORDS - 1) begin
              write_valid  <= 1'b1;
              write_offset <= OFFSET_BITS'(count + 1'b1);
              write_data   <= in_data;
            end
            if (int'(count) < SLOT_WORDS) count <= count + 1'b1;
            if (in_eop) begin
              commit_valid <= 1'b1;
              commit_good  <= 8'(count) + 8'd1 == length && length < 8'(SLOT_WORDS);
              state        <= IDLE;
            end
          end
      endcase
    end
endmodule
