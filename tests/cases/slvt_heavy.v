// Known-bad case for scripts/slvt_share.py: half of the partition's cells are SLVT.
module rrm_merger (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;

  INVx2_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL u_buf (.A(n1), .Y(n2));
  NAND2xp5_ASAP7_75t_R u_nand (.A(n1), .B(n2), .Y(n3));
  SDFHx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .SE(1'b0), .SI(1'b0), .QN(y));
endmodule

module rrm_top (clk, a, y);
  input clk;
  input a;
  output [7:0] y;
  wire n1;

  BUFx2_ASAP7_75t_R u_root (.A(a), .Y(n1));
  rrm_merger u_merger_0 (.clk(clk), .a(n1), .y(y[0]));
  rrm_merger u_merger_1 (.clk(clk), .a(n1), .y(y[1]));
  rrm_merger u_merger_2 (.clk(clk), .a(n1), .y(y[2]));
  rrm_merger u_merger_3 (.clk(clk), .a(n1), .y(y[3]));
  rrm_merger u_merger_4 (.clk(clk), .a(n1), .y(y[4]));
  rrm_merger u_merger_5 (.clk(clk), .a(n1), .y(y[5]));
  rrm_merger u_merger_6 (.clk(clk), .a(n1), .y(y[6]));
  rrm_merger u_merger_7 (.clk(clk), .a(n1), .y(y[7]));
endmodule
