// Line store: the last four lines of the frame in one two-port SRAM per lane
//
// Word k of lane l's macro holds that lane's pixel at column LANES*k + l of the four previous lines, oldest in
// the low byte. Port B reads the word for the pixel word entering the pipeline; port A writes it back two
// cycles later with the oldest line dropped and the new pixel on top, so the two ports never address the same
// word in one cycle as long as a line has at least four words.

module imgfilt_linestore #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        read,
  input  logic [7:0]                  read_address,
  output logic [LANES-1:0][31:0]      rows,
  input  logic                        write,
  input  logic [7:0]                  write_address,
  input  logic [LANES-1:0][31:0]      write_rows
);
  for (genvar lane = 0; lane < LANES; lane++) begin : g_macro
    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
      .A_CLK(clk), .A_MEN(write), .A_WEN(write), .A_REN(1'b0), .A_ADDR(write_address),
      .A_DIN(write_rows[lane]), .A_DLY(1'b1), .A_DOUT(), .A_BM({32{1'b1}}),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
      .A_BIST_ADDR(8'd0), .A_BIST_DIN(32'd0), .A_BIST_BM(32'd0),
      .B_CLK(clk), .B_MEN(read), .B_WEN(1'b0), .B_REN(read), .B_ADDR(read_address),
      .B_DIN(32'd0), .B_DLY(1'b1), .B_DOUT(rows[lane]), .B_BM({32{1'b1}}),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0),
      .B_BIST_ADDR(8'd0), .B_BIST_DIN(32'd0), .B_BIST_BM(32'd0)
    );
  end
endmodule
