// Behavioural model of the kit's clock gate (testbench only)

module sg13g2_lgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE
);
  logic enable;

  // latch transparent while CLK is low
  always_latch
    if (!CLK) enable <= GATE;

  assign GCLK = CLK & enable;
endmodule
