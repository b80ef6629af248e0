// tiny.v with four differences from design.json: u1/B moved from b to a, u2 on another master,
// u3 renamed u9, and the two DOUT bits of ram swapped.
module tiny (clk, rst_n, a, b, y, q);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  output [1:0] q;

  wire n1;
  wire n2;
  wire n3;

  sg13g2_nand2_1 u1 (.A(a), .B(a), .Y(n1));
  sg13g2_inv_2 u2 (.A(n1), .Y(n2));
  sg13g2_dfrbpq_1 r1 (.CLK(clk), .D(n2), .RESET_B(rst_n), .Q(n3));
  sg13g2_buf_1 u9 (.A(n3), .X(y));
  isonzo_test_ram ram (.CLK(clk), .ADDR(n3), .DOUT({q[0], q[1]}));
endmodule
