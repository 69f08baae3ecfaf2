module rfc_rsp_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        request,
  input  logic [3:0][263:0] request_data,
  output logic [3:0]        grant,
  output logic              rsp_valid,
  output logic [263:0]      rsp_data
);

  logic [1:0] first;
  logic [1:0] winner;
  logic       deliver;
  logic       rsp_clk;

  // round robin over the banks
  always_comb begin
    winner = first;
    for (int offset = 3; offset >= 0; offset--) begin
      if (request[first + 2'(offset)]) begin
        winner = first + 2'(offset);
      end
    end
  end

  assign deliver = |request;
  assign grant = {4{deliver}} & (4'b0001 << winner);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 2'd0;
      rsp_valid <= 1'b0;
    end else begin
      if (deliver) begin
        first <= winner + 2'd1;
      end
      rsp_valid <= deliver;
    end
  end

  // core response register
  rfc_clock_gate u_rsp_gate (
    .clk       (clk),
    .enable    (deliver),
    .scan_en   (scan_en),
    .gated_clk (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= request_data[winner];
  end

endmodule
