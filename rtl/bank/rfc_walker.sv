module rfc_walker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        flush_valid,
  input  logic [3:0]  flush_mask,
  output logic        flush_done,

  input  logic        table_empty,
  input  logic        access_lookup,
  input  logic        decide_lookup,
  output logic        lookup_hold,

  output logic        walk_clear,
  output logic        walk_read,
  output logic [7:0]  walk_set,
  input  logic        issue_walk,

  input  logic        decide_flush,
  input  logic [7:0]  decide_set,
  input  logic [3:0]  way_valid,
  input  logic [7:0]  way_ref,
  output logic [3:0]  flush_clear
);

  // flush command
  logic       flush_valid_in;
  logic [3:0] flush_mask_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_valid_in <= 1'b0;
    end else begin
      flush_valid_in <= flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    flush_mask_in <= flush_mask;
  end

  // walk state
  logic       clearing;
  logic       waiting;
  logic       walking;
  logic       again;
  logic [3:0] mask;
  logic [3:0] next_mask;
  logic [8:0] count;
  logic       start;
  logic       last_write;
  logic       merge_command;
  logic       queue_command;

  assign walk_clear = clearing;
  assign walk_read = walking && !count[8];
  assign walk_set = count[7:0];
  assign lookup_hold = clearing || waiting || walking;

  // a walk starts once no lookup is in flight and every miss has been delivered
  assign start = waiting && !clearing && table_empty && !access_lookup && !decide_lookup;
  assign last_write = decide_flush && decide_set == 8'hff;

  // a command joins a walk that has not started, or runs after one that has
  assign merge_command = flush_valid_in && !walking;
  assign queue_command = flush_valid_in && walking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      waiting <= 1'b0;
      walking <= 1'b0;
      again <= 1'b0;
      count <= '0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= last_write;
      if (clearing) begin
        clearing <= count[7:0] != 8'hff;
        count <= count + 9'd1;
      end else if (start) begin
        count <= '0;
      end else if (issue_walk) begin
        count <= count + 9'd1;
      end
      if (start) begin
        waiting <= 1'b0;
        walking <= 1'b1;
      end else if (last_write) begin
        waiting <= again || queue_command;
        walking <= 1'b0;
        again <= 1'b0;
      end else if (merge_command) begin
        waiting <= 1'b1;
      end else if (queue_command) begin
        again <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_command) begin
      mask <= (waiting ? mask : 4'b0000) | flush_mask_in;
    end else if (last_write) begin
      mask <= (again ? next_mask : 4'b0000) | (queue_command ? flush_mask_in : 4'b0000);
    end
    if (queue_command) begin
      next_mask <= (again ? next_mask : 4'b0000) | flush_mask_in;
    end
  end

  // clear every valid way of a flushed reference slot
  for (genvar w = 0; w < 4; w++) begin : g_clear
    assign flush_clear[w] = decide_flush && way_valid[w] && mask[way_ref[2*w+1 -: 2]];
  end

endmodule
