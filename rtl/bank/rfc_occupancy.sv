module rfc_occupancy (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [43:0] quota,
  output logic [43:0] occupancy,
  output logic [3:0]  below_quota,

  input  logic        pending_add,
  input  logic [1:0]  pending_add_tile,
  input  logic        pending_drop,
  input  logic [1:0]  pending_drop_tile,
  input  logic        line_gain,
  input  logic [1:0]  line_gain_tile,
  input  logic [3:0]  fill_loss,
  input  logic [3:0]  flush_loss,
  input  logic [7:0]  line_owner
);

  logic [10:0] quota_q [4];
  logic [10:0] lines [4];
  logic [10:0] total [4];

  for (genvar t = 0; t < 4; t++) begin : g_tile
    logic [2:0]  loss;
    logic [10:0] gain;
    logic        add;
    logic        drop;
    logic [10:0] settled;

    always_ff @(posedge clk) begin
      quota_q[t] <= quota[11*t+10 -: 11];
    end

    // a flush can clear up to four lines of one tile in one set
    always_comb begin
      loss = '0;
      for (int w = 0; w < 4; w++) begin
        if ((fill_loss[w] || flush_loss[w]) && line_owner[2*w+1 -: 2] == 2'(t)) begin
          loss = loss + 3'd1;
        end
      end
    end

    assign gain = 11'(line_gain && line_gain_tile == 2'(t));
    assign add = pending_add && pending_add_tile == 2'(t);
    assign drop = pending_drop && pending_drop_tile == 2'(t);

    // the pending count is kept only as part of occupancy plus pending, so the
    // quota check is a compare of flops and the late allocation selects a sum
    assign settled = total[t] + gain - 11'(loss);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lines[t] <= '0;
        total[t] <= '0;
      end else begin
        lines[t] <= lines[t] + gain - 11'(loss);
        if (add) begin
          total[t] <= settled + 11'd1;
        end else if (drop) begin
          total[t] <= settled - 11'd1;
        end else begin
          total[t] <= settled;
        end
      end
    end

    assign below_quota[t] = total[t] < quota_q[t];
    assign occupancy[11*t+10 -: 11] = lines[t];
  end

endmodule
