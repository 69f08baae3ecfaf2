module rfc_decide #(
  parameter int MISS_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  decide_lookup,
  input  logic                  decide_fill,
  input  logic                  decide_deliver,
  input  logic [7:0]            decide_set,
  input  logic [12:0]           decide_tag,
  input  logic [1:0]            decide_core,
  input  logic [7:0]            decide_rtag,
  input  logic                  decide_buffer,
  input  logic                  decide_error,
  input  logic [63:0]           decide_word,
  input  logic [2:0]            decide_bits,

  input  logic [MISS_DEPTH-1:0] match,
  input  logic [MISS_DEPTH-1:0] waiters_full,
  input  logic [MISS_DEPTH-1:0] excluders,
  input  logic [3:0]            excluded,
  input  logic                  table_full,
  input  logic [3:0]            below_quota,
  input  logic                  credit_ok,

  input  logic                  fill_store,
  input  logic [1:0]            entry_victim,
  input  logic [1:0]            waiter_core,
  input  logic [7:0]            waiter_rtag,
  input  logic                  waiter_last,

  output logic                  allocate,
  output logic                  merge,
  output logic [1:0]            victim,
  output logic                  store,
  output logic                  counted,
  output logic                  squash,
  output logic                  squash_credit,
  output logic [MISS_DEPTH-1:0] squash_blocker,
  output logic                  retire,
  output logic                  touch,
  output logic [1:0]            touch_way,
  output logic                  credit_use,

  output logic                  result_read,
  output logic                  result_write,
  output logic                  result_deliver,
  output logic                  result_last,
  output logic [1:0]            result_way,
  output logic [7:0]            result_set,
  output logic [1:0]            result_core,
  output logic [7:0]            result_rtag,
  output logic                  result_buffer,
  output logic                  result_error
);

  // pseudo-LRU way among the allowed ways: follow the tree, and turn to the
  // other half where the half it points to holds no allowed way
  function automatic logic [1:0] lru_way(input logic [2:0] bits, input logic [3:0] allowed);
    logic left;
    logic right;
    logic high;
    logic low;
    left = allowed[0] || allowed[1];
    right = allowed[2] || allowed[3];
    high = right && (bits[0] || !left);
    low = high ? (allowed[3] && (bits[2] || !allowed[2])) : (allowed[1] && (bits[1] || !allowed[0]));
    return {high, low};
  endfunction

  // ways of the set
  logic [3:0] way_valid;
  logic [3:0] way_own;
  logic [3:0] hit;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_valid[w] = decide_word[16*w+15];
    assign way_own[w] = decide_word[16*w+15] && decide_word[16*w+14 -: 2] == decide_core;
    assign hit[w] = decide_word[16*w+15] && decide_word[16*w+12 -: 13] == decide_tag;
  end

  logic       hit_any;
  logic [1:0] hit_way;

  assign hit_any = |hit;
  assign hit_way = {hit[3] || hit[2], hit[3] || hit[1]};

  // miss table
  logic match_any;
  logic match_full;
  logic all_excluded;

  assign match_any = |match;
  assign match_full = |(match & waiters_full);
  assign all_excluded = &excluded;

  // victim under the quota
  logic [3:0] open;
  logic [3:0] open_free;
  logic [3:0] open_own;
  logic       under_quota;
  logic [1:0] first_free;

  assign open = ~excluded;
  assign open_free = open & ~way_valid;
  assign open_own = open & way_own;
  assign under_quota = below_quota[decide_core];
  assign first_free = open_free[0] ? 2'd0 : open_free[1] ? 2'd1 : open_free[2] ? 2'd2 : 2'd3;

  // both outcomes of the quota check are prepared and the check selects one
  // late. At or above quota the victim is an own line, so it adds nothing.
  logic [1:0] victim_below;
  logic [1:0] victim_above;

  assign victim_below = |open_free ? first_free : lru_way(decide_bits, open);
  assign victim_above = lru_way(decide_bits, open_own);

  assign victim = under_quota ? victim_below : victim_above;
  assign store = under_quota ? |open : |open_own;
  assign counted = under_quota && |open && !way_own[victim_below];

  // outcome
  logic respond;

  assign respond = decide_lookup && hit_any && credit_ok;
  assign merge = decide_lookup && !hit_any && match_any && !match_full;
  assign allocate = decide_lookup && !hit_any && !match_any && !table_full && !all_excluded;
  assign squash = decide_lookup && !respond && !merge && !allocate;
  assign squash_credit = hit_any;
  assign retire = decide_lookup && !squash;

  always_comb begin
    if (match_any) begin
      squash_blocker = match;
    end else if (table_full) begin
      squash_blocker = '1;
    end else begin
      squash_blocker = excluders;
    end
  end

  assign touch = respond || (allocate && store);
  assign touch_way = hit_any ? hit_way : victim;
  assign credit_use = respond || decide_deliver;

  // decision register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_read <= 1'b0;
      result_write <= 1'b0;
      result_deliver <= 1'b0;
    end else begin
      result_read <= respond;
      result_write <= decide_fill && fill_store;
      result_deliver <= decide_deliver;
    end
  end

  always_ff @(posedge clk) begin
    result_last <= waiter_last;
    result_way <= decide_fill ? entry_victim : hit_way;
    result_set <= decide_set;
    result_core <= decide_deliver ? waiter_core : decide_core;
    result_rtag <= decide_deliver ? waiter_rtag : decide_rtag;
    result_buffer <= decide_buffer;
    result_error <= decide_error;
  end

endmodule
