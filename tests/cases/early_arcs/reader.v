// The hand-written cell ckq drives a flop of the ASAP7 library (setup and
// hold through u_blk/q) and, through a buffer, an output port.
module reader (clk, po, qo);
  input clk;
  output po, qo;
  wire n1;
  ckq u_blk (.clk(clk), .q(n1));
  DFFHQNx1_ASAP7_75t_R u_ff (.D(n1), .CLK(clk), .QN(qo));
  BUFx2_ASAP7_75t_R u_ob (.A(n1), .Y(po));
endmodule
