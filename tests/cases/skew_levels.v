module skew_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire middle;
  DFFHQNx1_ASAP7_75t_L u_input (.CLK(clk), .D(d), .QN(middle));
  DFFHQNx1_ASAP7_75t_L u_output (.CLK(clk), .D(middle), .QN(q));
endmodule

// u_far takes its clock six buffers after the root, where the other levels take it at the root
module skew_case (clk, d, q);
  input clk;
  input d;
  output q;
  wire root;
  wire late1;
  wire late2;
  wire late3;
  wire late4;
  wire late5;
  wire late6;
  wire launch;
  wire near;
  wire far;
  BUFx4_ASAP7_75t_L u_root (.A(clk), .Y(root));
  BUFx2_ASAP7_75t_L u_delay1 (.A(root), .Y(late1));
  BUFx2_ASAP7_75t_L u_delay2 (.A(late1), .Y(late2));
  BUFx2_ASAP7_75t_L u_delay3 (.A(late2), .Y(late3));
  BUFx2_ASAP7_75t_L u_delay4 (.A(late3), .Y(late4));
  BUFx2_ASAP7_75t_L u_delay5 (.A(late4), .Y(late5));
  BUFx2_ASAP7_75t_L u_delay6 (.A(late5), .Y(late6));
  DFFHQNx1_ASAP7_75t_L u_launch (.CLK(root), .D(d), .QN(launch));
  skew_block u_near (.clk(root), .d(launch), .q(near));
  skew_block u_far (.clk(late6), .d(near), .q(far));
  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(root), .D(far), .QN(q));
endmodule
