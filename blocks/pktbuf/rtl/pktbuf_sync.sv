// Reset and single-bit synchronizers

module pktbuf_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);
  logic stage;

  // asserted asynchronously, released on the second clock edge
  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) {rst_n, stage} <= 2'b00;
    else         {rst_n, stage} <= {stage, 1'b1};
endmodule

// A level that another reset clears at once, which logic that keeps running
// reads only after two edges of its own clock. rst_n is the reader's own reset.
module pktbuf_flush_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic rst_n,
  output logic flush_n
);
  logic capture, stage;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) capture <= 1'b0;
    else         capture <= 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {flush_n, stage} <= 2'b00;
    else        {flush_n, stage} <= {stage, capture};
endmodule

module pktbuf_sync_bit #(
  parameter logic RESET = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);
  logic stage;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {q, stage} <= {2{RESET}};
    else        {q, stage} <= {stage, d};
endmodule
