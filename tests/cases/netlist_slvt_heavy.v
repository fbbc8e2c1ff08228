module tonsberg_sch(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire q;
  INVx1_ASAP7_75t_SL u_first (
    .A(a),
    .Y(n1)
  );
  INVx1_ASAP7_75t_SL u_second (
    .A(n1),
    .Y(n2)
  );
  DFFHQNx1_ASAP7_75t_L u_flop (
    .CLK(clk),
    .D(n2),
    .QN(q)
  );
  INVx1_ASAP7_75t_L u_out (
    .A(q),
    .Y(y)
  );
endmodule
