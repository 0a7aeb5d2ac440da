// Test input of the difference cut: two registers, one of them driving an output port
module small(clk, rst_n, a, b, y, z);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire q1;
  sg13g2_nand2_1 g1 (
    .A(a),
    .B(b),
    .Y(n1)
  );
  sg13g2_dfrbpq_1 \r1$_DFF_PP0_  (
    .CLK(clk),
    .D(n1),
    .RESET_B(rst_n),
    .Q(q1)
  );
  sg13g2_dfrbpq_1 \u.z_reg[0]$_DFF_PP0_  (
    .CLK(clk),
    .D(q1),
    .RESET_B(rst_n),
    .Q(z)
  );
  sg13g2_inv_1 g2 (
    .A(q1),
    .Y(y)
  );
endmodule
