module rfc_tag_array (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_ready,
  input  logic        lookup_hold,
  input  logic [7:0]  head_set,
  input  logic [12:0] head_tag,
  input  logic [1:0]  head_core,
  input  logic [7:0]  head_rtag,

  input  logic        fill_read,
  input  logic        fill_deliver,
  input  logic        fill_hold,
  input  logic [7:0]  fill_set,
  input  logic        fill_buffer,
  input  logic [3:0]  fill_entry,
  input  logic [1:0]  fill_waiter,
  input  logic [3:0]  fill_replace,
  input  logic [15:0] fill_tag_entry,

  input  logic        walk_clear,
  input  logic        walk_read,
  input  logic [7:0]  walk_set,
  input  logic [3:0]  flush_clear,

  input  logic        squash,

  output logic        issue_lookup,
  output logic        issue_fill_read,
  output logic        issue_deliver,
  output logic        issue_walk,

  output logic        access_lookup,
  output logic        access_deliver,
  output logic [7:0]  access_set,
  output logic [3:0]  access_entry,
  output logic [1:0]  access_waiter,

  output logic        decide_lookup,
  output logic        decide_fill,
  output logic        decide_deliver,
  output logic        decide_flush,
  output logic [7:0]  decide_set,
  output logic [12:0] decide_tag,
  output logic [1:0]  decide_core,
  output logic [7:0]  decide_rtag,
  output logic        decide_buffer,
  output logic [3:0]  decide_entry,
  output logic [63:0] decide_word
);

  // issue: the write-back of a read-modify-write takes the slot two cycles
  // after its read, then the walker, the fill sequencer and the lookup queue
  logic write_slot;

  assign write_slot = decide_fill || decide_flush;
  assign issue_walk = walk_read && !write_slot;
  assign issue_fill_read = fill_read && !write_slot;
  assign issue_deliver = fill_deliver && !write_slot;
  assign issue_lookup = head_ready && !lookup_hold && !fill_hold && !write_slot;

  // tag port
  logic        tag_write;
  logic        tag_enable;
  logic [7:0]  tag_addr;
  logic [63:0] tag_wdata;
  logic [63:0] tag_rdata;

  assign tag_write = (|fill_replace) || (|flush_clear) || walk_clear;
  assign tag_enable = tag_write || issue_walk || issue_fill_read || issue_lookup;

  always_comb begin
    if (write_slot) begin
      tag_addr = decide_set;
    end else if (walk_clear || walk_read) begin
      tag_addr = walk_set;
    end else if (fill_read) begin
      tag_addr = fill_set;
    end else begin
      tag_addr = head_set;
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (fill_replace[w]) begin
        tag_wdata[16*w+15 -: 16] = fill_tag_entry;
      end else if (flush_clear[w] || walk_clear) begin
        tag_wdata[16*w+15 -: 16] = 16'h0000;
      end else begin
        tag_wdata[16*w+15 -: 16] = decide_word[16*w+15 -: 16];
      end
    end
  end

  rfc_sram_256x64 u_tags (
    .clk   (clk),
    .ce    (tag_enable),
    .we    (tag_write),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  // access stage
  logic        access_fill;
  logic        access_flush;
  logic [12:0] access_tag;
  logic [1:0]  access_core;
  logic [7:0]  access_rtag;
  logic        access_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_lookup <= 1'b0;
      access_fill <= 1'b0;
      access_deliver <= 1'b0;
      access_flush <= 1'b0;
    end else begin
      access_lookup <= issue_lookup && !squash;
      access_fill <= issue_fill_read;
      access_deliver <= issue_deliver;
      access_flush <= issue_walk;
    end
  end

  always_ff @(posedge clk) begin
    access_set <= tag_addr;
    access_tag <= head_tag;
    access_core <= head_core;
    access_rtag <= head_rtag;
    access_buffer <= fill_buffer;
    access_entry <= fill_entry;
    access_waiter <= fill_waiter;
  end

  // decision stage, with the registered tag read
  logic [63:0] tag_q;
  logic [3:0]  bypass_way;
  logic [15:0] bypass_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_lookup <= 1'b0;
      decide_fill <= 1'b0;
      decide_deliver <= 1'b0;
      decide_flush <= 1'b0;
    end else begin
      decide_lookup <= access_lookup && !squash;
      decide_fill <= access_fill;
      decide_deliver <= access_deliver;
      decide_flush <= access_flush;
    end
  end

  always_ff @(posedge clk) begin
    decide_set <= access_set;
    decide_tag <= access_tag;
    decide_core <= access_core;
    decide_rtag <= access_rtag;
    decide_buffer <= access_buffer;
    decide_entry <= access_entry;
    tag_q <= tag_rdata;
  end

  // a fill writes its tag word in the cycle after the next read was made, so
  // that read takes the new entry from here
  always_ff @(posedge clk) begin
    bypass_way <= fill_replace & {4{access_set == decide_set}};
    bypass_entry <= fill_tag_entry;
  end

  for (genvar w = 0; w < 4; w++) begin : g_bypass
    assign decide_word[16*w+15 -: 16] = bypass_way[w] ? bypass_entry : tag_q[16*w+15 -: 16];
  end

endmodule
