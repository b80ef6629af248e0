// Frame capture into the header window
//
// Beats are written into a window of the first WINDOW_BYTES bytes of the frame,
// at the position of their beat index, and a start of frame clears the rest of
// the window, so bytes past the end of a short frame read as zero. The frame
// length is counted to the end. At the end of frame the window waits for the
// parser, and a new frame is taken only in the cycle in which the parser is
// certain to empty it.

module hdrparse_capture #(
  parameter int DATA_BYTES   = 8,
  parameter int WINDOW_BYTES = 96,
  localparam int EMPTY_BITS  = $clog2(DATA_BYTES),
  localparam int BEATS       = WINDOW_BYTES / DATA_BYTES,
  localparam int BEAT_BITS   = $clog2(BEATS + 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic                      in_sop,
  input  logic                      in_eop,
  input  logic [EMPTY_BITS-1:0]     in_empty,
  input  logic [DATA_BYTES*8-1:0]   in_data,

  output logic                      pending,
  output logic [WINDOW_BYTES*8-1:0] window,
  output logic [15:0]               length,
  input  logic                      take,
  input  logic                      parser_busy
);
  logic                    in_frame, accept, start, extend;
  logic [BEAT_BITS-1:0]    beat;
  logic [EMPTY_BITS:0]     beat_bytes;
  logic [DATA_BYTES*8-1:0] beat_data;
  logic [16:0]             total;

  assign in_ready = rst_n && (!pending || !parser_busy);
  assign accept   = in_valid && in_ready;
  assign start    = accept && in_sop;
  assign extend   = accept && !in_sop && in_frame;

  // bytes past the end of frame are written as zero
  assign beat_bytes = in_eop ? (EMPTY_BITS + 1)'(DATA_BYTES) - (EMPTY_BITS + 1)'(in_empty)
                             : (EMPTY_BITS + 1)'(DATA_BYTES);

  for (genvar lane = 0; lane < DATA_BYTES; lane++) begin : g_lane
    assign beat_data[lane*8 +: 8] = lane < beat_bytes ? in_data[lane*8 +: 8] : 8'h00;
  end

  always_ff @(posedge clk)
    for (int b = 0; b < BEATS; b++)
      if (start)
        window[b*DATA_BYTES*8 +: DATA_BYTES*8] <= b == 0 ? beat_data : '0;
      else if (extend && int'(beat) == b)
        window[b*DATA_BYTES*8 +: DATA_BYTES*8] <= beat_data;

  // frame state and length, which saturates at 65535
  assign total = (start ? 17'd0 : {1'b0, length}) + 17'(beat_bytes);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_frame <= 1'b0;
      pending  <= 1'b0;
      beat     <= '0;
      length   <= '0;
    end else begin
      if (take) pending <= 1'b0;
      if (start || extend) begin
        in_frame <= !in_eop;
        if (in_eop) pending <= 1'b1;
        if (start)                   beat <= BEAT_BITS'(1);
        else if (int'(beat) < BEATS) beat <= beat + 1'b1;
        length <= total[16] ? 16'hFFFF : total[15:0];
      end
    end
endmodule
