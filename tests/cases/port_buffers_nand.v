// a top whose request and response buses go straight to a partition's pins; bit 1 of the request
// reaches a NAND inside the partition and bit 1 of the response leaves it from a NAND, with no
// buffer on either, while the enable passes a buffer of the top's own and is not checked
module port_case (enable_in, request, response);
  input enable_in;
  input [1:0] request;
  output [1:0] response;
  wire enable;
  BUFx2_ASAP7_75t_R u_enable_buffer (.A(enable_in), .Y(enable));
  port_part u_part (.enable(enable), .request(request), .response(response));
endmodule

module port_part (enable, request, response);
  input enable;
  input [1:0] request;
  output [1:0] response;
  wire request0;
  wire gated0;
  wire gated1;
  BUFx2_ASAP7_75t_R u_request0 (.A(request[0]), .Y(request0));
  AND2x2_ASAP7_75t_R u_gate0 (.A(request0), .B(enable), .Y(gated0));
  NAND2xp5_ASAP7_75t_R u_gate1 (.A(request[1]), .B(enable), .Y(gated1));
  INVx1_ASAP7_75t_R u_response0 (.A(gated0), .Y(response[0]));
  NAND2xp5_ASAP7_75t_R u_response1 (.A(gated1), .B(enable), .Y(response[1]));
endmodule
