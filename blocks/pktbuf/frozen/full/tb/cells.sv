// Behavioural models of the kit cells that the RTL instantiates (testbench only)

module sg13g2_dfrbp_1 (
  output logic Q,
  output logic Q_N,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);
  always_ff @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else          Q <= D;

  assign Q_N = ~Q;
endmodule

module sg13g2_buf_1 (
  output logic X,
  input  logic A
);
  assign X = A;
endmodule

module sg13g2_mux2_1 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);
  assign X = S ? A1 : A0;
endmodule
