// A small block for the view experiment. o0 has a long and a short path
// from clk and a short one from clk2; ob[1:0] is a bus; o3 comes from a
// flop on the falling edge of clk. The earliest and latest clock-to-output
// delays of o0 differ by about 120 ps.
module mini_lane (clk, clk2, d_in, o0, ob, o3);
  input clk, clk2, d_in;
  output o0, o3;
  output [1:0] ob;
  wire ck, ckn, q1, q2, q3, q4, q5, b1, b2, b3, b4, n0, n1, c1;
  BUFx2_ASAP7_75t_R ckbuf (.A(clk), .Y(ck));
  INVx1_ASAP7_75t_R ckinv (.A(clk), .Y(ckn));
  DFFHQNx1_ASAP7_75t_R f1 (.D(d_in), .CLK(ck), .QN(q1));
  DFFHQNx1_ASAP7_75t_R f2 (.D(q1), .CLK(ck), .QN(q2));
  DFFHQNx1_ASAP7_75t_R f3 (.D(q2), .CLK(ck), .QN(q3));
  DFFHQNx1_ASAP7_75t_R f4 (.D(q3), .CLK(clk2), .QN(q4));
  DFFHQNx1_ASAP7_75t_R f5 (.D(q3), .CLK(ckn), .QN(q5));
  BUFx2_ASAP7_75t_R u1 (.A(q1), .Y(b1));
  BUFx2_ASAP7_75t_R u2 (.A(b1), .Y(b2));
  BUFx2_ASAP7_75t_R u3 (.A(b2), .Y(b3));
  BUFx2_ASAP7_75t_R u4 (.A(b3), .Y(b4));
  AND2x2_ASAP7_75t_R a0 (.A(b4), .B(q2), .Y(n0));
  AND2x2_ASAP7_75t_R a1 (.A(n0), .B(q4), .Y(n1));
  BUFx2_ASAP7_75t_R ob0 (.A(n1), .Y(o0));
  BUFx2_ASAP7_75t_R obb0 (.A(q3), .Y(ob[0]));
  BUFx2_ASAP7_75t_R u5 (.A(q1), .Y(c1));
  BUFx2_ASAP7_75t_R obb1 (.A(c1), .Y(ob[1]));
  BUFx2_ASAP7_75t_R ob3 (.A(q5), .Y(o3));
endmodule
