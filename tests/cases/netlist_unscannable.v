module tonsberg_sch(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_L u_first (
    .A(a),
    .Y(n1)
  );
  DFFHQx4_ASAP7_75t_L u_flop (
    .CLK(clk),
    .D(n1),
    .Q(y)
  );
endmodule
