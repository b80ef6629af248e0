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

// No reset, so that the level shows through a reset of the reader's domain
module pktbuf_sync_level (
  input  logic clk,
  input  logic d,
  output logic q
);
  logic stage;

  always_ff @(posedge clk) {q, stage} <= {stage, d};
endmodule
