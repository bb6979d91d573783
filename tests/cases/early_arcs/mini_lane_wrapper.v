// The view of mini_lane alone, with the block's ports.
module mini_lane_wrapper (clk, clk2, d_in, o0, ob, o3);
  input clk, clk2, d_in;
  output o0, o3;
  output [1:0] ob;
  mini_lane u_view (.clk(clk), .clk2(clk2), .d_in(d_in), .o0(o0), .ob(ob), .o3(o3));
endmodule
