module rfc_bank_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      request,
  input  logic [3:0][7:0] request_tag,
  input  logic [3:0][1:0] request_reference,
  input  logic [3:0][8:0] request_x,
  input  logic [3:0][9:0] request_y,
  output logic [3:0]      grant,
  output logic            lookup_valid,
  output logic [1:0]      lookup_core,
  output logic [7:0]      lookup_tag,
  output logic [1:0]      lookup_reference,
  output logic [8:0]      lookup_x,
  output logic [9:0]      lookup_y,
  input  logic            lookup_credit
);

  logic       credit_returned;
  logic [3:0] credits;
  logic       credit_available;
  logic [1:0] first;
  logic [1:0] winner;
  logic       issue;
  logic       lookup_clk;

  // lookup credits
  // a returned credit can be spent in the cycle after the edge that captures
  // it, so the loop takes six edges against eight entries in the bank
  assign credit_available = (credits != 4'd0) | credit_returned;

  // round robin over the cores
  always_comb begin
    winner = first;
    for (int offset = 3; offset >= 0; offset--) begin
      if (request[first + 2'(offset)]) begin
        winner = first + 2'(offset);
      end
    end
  end

  assign issue = credit_available & (|request);
  assign grant = {4{issue}} & (4'b0001 << winner);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credits <= 4'd8;
      first <= 2'd0;
      lookup_valid <= 1'b0;
    end else begin
      credit_returned <= lookup_credit;
      credits <= credits + {3'd0, credit_returned} - {3'd0, issue};
      if (issue) begin
        first <= winner + 2'd1;
      end
      lookup_valid <= issue;
    end
  end

  // lookup register
  rfc_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_core <= winner;
    lookup_tag <= request_tag[winner];
    lookup_reference <= request_reference[winner];
    lookup_x <= request_x[winner];
    lookup_y <= request_y[winner];
  end

endmodule
