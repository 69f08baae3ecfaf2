// two chains of three scan flops; chain 0 passes an inverter pair, and the middle flop of
// chain 1 has its scan enable tied low, so it captures its data input instead of shifting
module scan_case (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire first0;
  wire inverted0;
  wire restored0;
  wire second0;
  wire first1;
  wire second1;
  SDFHx1_ASAP7_75t_L u_flop00 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first0));
  INVx1_ASAP7_75t_L u_invert0 (.A(first0), .Y(inverted0));
  INVx1_ASAP7_75t_L u_restore0 (.A(inverted0), .Y(restored0));
  SDFHx1_ASAP7_75t_L u_flop01 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(restored0), .QN(second0));
  SDFHx1_ASAP7_75t_L u_flop02 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(second0), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L u_flop10 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(first1));
  SDFHx1_ASAP7_75t_L u_flop11 (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(first1), .QN(second1));
  SDFHx1_ASAP7_75t_L u_flop12 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(second1), .QN(scan_out[1]));
endmodule
