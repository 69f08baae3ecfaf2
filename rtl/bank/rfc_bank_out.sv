module rfc_bank_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rsp_credit,
  output logic         rsp_valid,
  output logic [1:0]   rsp_core,
  output logic [263:0] rsp_data,

  input  logic         data_hit,
  input  logic         data_deliver,
  input  logic         data_error,
  input  logic [1:0]   data_core,
  input  logic [7:0]   data_rtag,
  input  logic [255:0] read_line,
  input  logic [255:0] buffer_line,

  input  logic         credit_use,
  input  logic         access_lookup,
  input  logic         access_deliver,
  input  logic         decide_lookup,
  input  logic         decide_deliver,
  output logic         credit_ok,
  output logic         deliver_safe
);

  localparam logic [2:0] RESPONSE_CREDITS = 3'd6;

  // response credits
  logic       rsp_credit_in;
  logic [2:0] credit_count;
  logic [1:0] consumers;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit_in <= 1'b0;
      credit_count <= RESPONSE_CREDITS;
    end else begin
      rsp_credit_in <= rsp_credit;
      credit_count <= credit_count + 3'(rsp_credit_in) - 3'(credit_use);
    end
  end

  assign credit_ok = credit_count != 3'd0 || rsp_credit_in;

  // a delivery issues only when a credit is certain to be left at its
  // decision after the two operations ahead of it have taken theirs
  assign consumers = 2'(access_lookup || access_deliver) + 2'(decide_lookup || decide_deliver);
  assign deliver_safe = 4'(credit_count) + 4'(rsp_credit_in) > 4'(consumers);

  // response register
  logic         respond;
  logic         rsp_clk;
  logic [255:0] line;

  assign respond = data_hit || data_deliver;
  assign line = ({256{data_hit}} & read_line) | ({256{data_deliver && !data_error}} & buffer_line);

  rfc_clock_gate u_gate (
    .clk       (clk),
    .enable    (respond),
    .scan_en   (scan_en),
    .gated_clk (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_core <= data_core;
    rsp_data <= {data_rtag, line};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= respond;
    end
  end

endmodule
