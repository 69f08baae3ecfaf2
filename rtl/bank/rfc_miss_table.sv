module rfc_miss_table #(
  parameter int MISS_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [7:0]            decide_set,
  input  logic [12:0]           decide_tag,
  input  logic [1:0]            decide_core,
  input  logic [7:0]            decide_rtag,
  input  logic [3:0]            decide_entry,
  input  logic [3:0]            access_entry,
  input  logic [1:0]            access_waiter,

  output logic [MISS_DEPTH-1:0] entry_valid,
  output logic [MISS_DEPTH-1:0] match,
  output logic [MISS_DEPTH-1:0] waiters_full,
  output logic [MISS_DEPTH-1:0] excluders,
  output logic [3:0]            excluded,
  output logic                  table_full,
  output logic                  table_empty,
  output logic                  awaiting_fill,

  input  logic                  allocate,
  input  logic                  merge,
  input  logic [1:0]            victim,
  input  logic                  store,
  input  logic                  counted,
  input  logic                  close,
  input  logic                  retire,

  output logic [12:0]           entry_tag,
  output logic [1:0]            entry_victim,
  output logic                  entry_store,
  output logic                  entry_counted,
  output logic [1:0]            entry_owner,
  output logic [1:0]            waiter_core,
  output logic [7:0]            waiter_rtag,
  output logic                  waiter_last,

  input  logic [3:0]            active_entry,
  output logic [7:0]            active_set,
  output logic [1:0]            active_last,

  output logic                  miss_valid,
  output logic [3:0]            miss_entry,
  output logic [1:0]            miss_ref,
  output logic [8:0]            miss_x,
  output logic [9:0]            miss_y
);

  // free entry
  logic [MISS_DEPTH-1:0] free;
  logic [3:0]            free_index;

  always_comb begin
    free = '0;
    free_index = '0;
    for (int e = MISS_DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free = '0;
        free[e] = 1'b1;
        free_index = 4'(e);
      end
    end
  end

  assign table_full = &entry_valid;
  assign table_empty = !(|entry_valid);

  // entries
  logic [MISS_DEPTH-1:0] closed;
  logic [MISS_DEPTH-1:0] store_flag;
  logic [MISS_DEPTH-1:0] counted_flag;
  logic [1:0]            last_waiter [MISS_DEPTH];
  logic [7:0]            key_set [MISS_DEPTH];
  logic [12:0]           key_tag [MISS_DEPTH];
  logic [1:0]            victim_way [MISS_DEPTH];
  logic [1:0]            core [MISS_DEPTH][4];
  logic [7:0]            rtag [MISS_DEPTH][4];

  for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_entry
    logic        head_clk;
    logic [7:0]  set_q;
    logic [12:0] tag_q;
    logic [1:0]  victim_q;
    logic        store_q;
    logic        counted_q;
    logic [1:0]  owner_q;
    logic [7:0]  owner_rtag_q;
    logic        set_equal;

    // key and first waiter, written when the entry is allocated
    rfc_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (allocate && free[e]),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      set_q <= decide_set;
      tag_q <= decide_tag;
      victim_q <= victim;
      store_q <= store;
      counted_q <= counted;
      owner_q <= decide_core;
      owner_rtag_q <= decide_rtag;
    end

    assign key_set[e] = set_q;
    assign key_tag[e] = tag_q;
    assign victim_way[e] = victim_q;
    assign store_flag[e] = store_q;
    assign counted_flag[e] = counted_q;
    assign core[e][0] = owner_q;
    assign rtag[e][0] = owner_rtag_q;

    // waiter k is written by the k-th merge
    for (genvar k = 1; k < 4; k++) begin : g_waiter
      logic       waiter_clk;
      logic [1:0] core_q;
      logic [7:0] rtag_q;

      rfc_clock_gate u_gate (
        .clk       (clk),
        .enable    (merge && match[e] && last_waiter[e] == 2'(k - 1)),
        .scan_en   (scan_en),
        .gated_clk (waiter_clk)
      );

      always_ff @(posedge waiter_clk) begin
        core_q <= decide_core;
        rtag_q <= decide_rtag;
      end

      assign core[e][k] = core_q;
      assign rtag[e][k] = rtag_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else if (allocate && free[e]) begin
        entry_valid[e] <= 1'b1;
      end else if (retire && decide_entry == 4'(e)) begin
        entry_valid[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate && free[e]) begin
        closed[e] <= 1'b0;
        last_waiter[e] <= 2'd0;
      end else begin
        if (close && decide_entry == 4'(e)) begin
          closed[e] <= 1'b1;
        end
        if (merge && match[e]) begin
          last_waiter[e] <= last_waiter[e] + 2'd1;
        end
      end
    end

    // compare with the line in the decision stage
    assign set_equal = set_q == decide_set;
    assign match[e] = entry_valid[e] && !closed[e] && set_equal && tag_q == decide_tag;
    assign excluders[e] = entry_valid[e] && store_q && set_equal;
    assign waiters_full[e] = last_waiter[e] == 2'd3;
  end

  always_comb begin
    excluded = '0;
    for (int e = 0; e < MISS_DEPTH; e++) begin
      if (excluders[e]) begin
        excluded[victim_way[e]] = 1'b1;
      end
    end
  end

  assign awaiting_fill = |(entry_valid & ~closed);

  // entry of the fill or delivery in the access stage, registered for the
  // decision stage: its fields are final by then, since a fill is read only
  // after its allocation and a delivery only after the fill has closed the entry
  logic [12:0] access_tag;
  logic [1:0]  access_victim;
  logic        access_store;
  logic        access_counted;
  logic [1:0]  access_owner;
  logic [1:0]  access_core;
  logic [7:0]  access_rtag;
  logic        access_last;

  always_comb begin
    access_tag = '0;
    access_victim = '0;
    access_store = 1'b0;
    access_counted = 1'b0;
    access_owner = '0;
    access_core = '0;
    access_rtag = '0;
    access_last = 1'b0;
    active_set = '0;
    active_last = '0;
    for (int e = 0; e < MISS_DEPTH; e++) begin
      if (access_entry == 4'(e)) begin
        access_tag = access_tag | key_tag[e];
        access_victim = access_victim | victim_way[e];
        access_store = access_store | store_flag[e];
        access_counted = access_counted | counted_flag[e];
        access_owner = access_owner | core[e][0];
        access_core = access_core | core[e][access_waiter];
        access_rtag = access_rtag | rtag[e][access_waiter];
        access_last = access_last | (access_waiter == last_waiter[e]);
      end
      if (active_entry == 4'(e)) begin
        active_set = active_set | key_set[e];
        active_last = active_last | last_waiter[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_tag <= access_tag;
    entry_victim <= access_victim;
    entry_store <= access_store;
    entry_counted <= access_counted;
    entry_owner <= access_owner;
    waiter_core <= access_core;
    waiter_rtag <= access_rtag;
    waiter_last <= access_last;
  end

  // miss request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    miss_entry <= free_index;
    miss_ref <= decide_tag[12:11];
    miss_x <= {decide_tag[4:0], decide_set[3:0]};
    miss_y <= {decide_tag[10:5], decide_set[7:4]};
  end

endmodule
