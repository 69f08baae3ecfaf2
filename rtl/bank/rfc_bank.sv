module rfc_bank #(
  parameter int MISS_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lookup_valid,
  input  logic [1:0]   lookup_core,
  input  logic [7:0]   lookup_tag,
  input  logic [1:0]   lookup_ref,
  input  logic [8:0]   lookup_x,
  input  logic [9:0]   lookup_y,
  output logic         lookup_credit,

  output logic         rsp_valid,
  output logic [1:0]   rsp_core,
  output logic [263:0] rsp_data,
  input  logic         rsp_credit,

  output logic         miss_valid,
  output logic [3:0]   miss_entry,
  output logic [1:0]   miss_ref,
  output logic [8:0]   miss_x,
  output logic [9:0]   miss_y,

  input  logic         fill_valid,
  input  logic [3:0]   fill_entry,
  input  logic         fill_error,
  input  logic [255:0] fill_data,
  output logic         fill_credit,

  input  logic         flush_valid,
  input  logic [3:0]   flush_mask,
  output logic         flush_done,

  input  logic [43:0]  quota,
  output logic [43:0]  occupancy,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 4'b0000;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // issue and pipeline
  logic        head_ready;
  logic [1:0]  head_core;
  logic [7:0]  head_rtag;
  logic [7:0]  head_set;
  logic [12:0] head_tag;
  logic        lookup_hold;
  logic        issue_lookup;
  logic        issue_fill_read;
  logic        issue_deliver;
  logic        issue_walk;
  logic        access_lookup;
  logic        access_deliver;
  logic [7:0]  access_set;
  logic [3:0]  access_entry;
  logic [1:0]  access_waiter;
  logic        decide_lookup;
  logic        decide_fill;
  logic        decide_deliver;
  logic        decide_flush;
  logic [7:0]  decide_set;
  logic [12:0] decide_tag;
  logic [1:0]  decide_core;
  logic [7:0]  decide_rtag;
  logic        decide_buffer;
  logic [3:0]  decide_entry;
  logic [63:0] decide_word;
  logic [2:0]  decide_bits;
  logic        decide_error;

  // decision
  logic                  allocate;
  logic                  merge;
  logic [1:0]            victim;
  logic                  store;
  logic                  counted;
  logic                  squash;
  logic                  squash_credit;
  logic [MISS_DEPTH-1:0] squash_blocker;
  logic                  retire;
  logic                  touch;
  logic [1:0]            touch_way;
  logic                  credit_use;
  logic                  credit_ok;
  logic                  deliver_safe;
  logic [3:0]            below_quota;

  // miss table
  logic [MISS_DEPTH-1:0] entry_valid;
  logic [MISS_DEPTH-1:0] match;
  logic [MISS_DEPTH-1:0] waiters_full;
  logic [MISS_DEPTH-1:0] excluders;
  logic [3:0]            excluded;
  logic                  table_full;
  logic                  table_empty;
  logic                  awaiting_fill;
  logic [12:0]           entry_tag;
  logic [1:0]            entry_victim;
  logic                  entry_store;
  logic                  entry_counted;
  logic [1:0]            entry_owner;
  logic [1:0]            waiter_core;
  logic [7:0]            waiter_rtag;
  logic                  waiter_last;
  logic [7:0]            active_set;
  logic [1:0]            active_last;

  // fill
  logic         request_read;
  logic         request_deliver;
  logic         fill_hold;
  logic         active_buffer;
  logic [3:0]   active_entry;
  logic [1:0]   active_waiter;
  logic         fill_store;
  logic [3:0]   fill_replace;
  logic [15:0]  fill_tag_entry;
  logic [3:0]   fill_loss;
  logic         pending_drop;
  logic [255:0] buffer_line;

  // walker
  logic       walk_clear;
  logic       walk_read;
  logic [7:0] walk_set;
  logic       walker_hold;
  logic [3:0] flush_clear;

  // data and response
  logic         result_read;
  logic         result_write;
  logic         result_deliver;
  logic         result_last;
  logic [1:0]   result_way;
  logic [7:0]   result_set;
  logic [1:0]   result_core;
  logic [7:0]   result_rtag;
  logic         result_buffer;
  logic         result_error;
  logic         data_hit;
  logic         data_deliver;
  logic         data_last;
  logic         data_buffer;
  logic         data_error;
  logic [1:0]   data_core;
  logic [7:0]   data_rtag;
  logic [255:0] read_line;

  assign lookup_hold = walker_hold;

  rfc_lookup_queue #(
    .MISS_DEPTH (MISS_DEPTH)
  ) u_lookup_queue (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .lookup_valid   (lookup_valid),
    .lookup_core    (lookup_core),
    .lookup_tag     (lookup_tag),
    .lookup_ref     (lookup_ref),
    .lookup_x       (lookup_x),
    .lookup_y       (lookup_y),
    .lookup_credit  (lookup_credit),
    .credit_ok      (credit_ok),
    .entry_valid    (entry_valid),
    .head_ready     (head_ready),
    .head_core      (head_core),
    .head_rtag      (head_rtag),
    .head_set       (head_set),
    .head_tag       (head_tag),
    .issue          (issue_lookup),
    .squash         (squash),
    .squash_credit  (squash_credit),
    .squash_blocker (squash_blocker),
    .retire         (retire)
  );

  rfc_tag_array u_tag_array (
    .clk             (clk),
    .rst_n           (reset_n),
    .head_ready      (head_ready),
    .lookup_hold     (lookup_hold),
    .head_set        (head_set),
    .head_tag        (head_tag),
    .head_core       (head_core),
    .head_rtag       (head_rtag),
    .fill_read       (request_read),
    .fill_deliver    (request_deliver),
    .fill_hold       (fill_hold),
    .fill_set        (active_set),
    .fill_buffer     (active_buffer),
    .fill_entry      (active_entry),
    .fill_waiter     (active_waiter),
    .fill_replace    (fill_replace),
    .fill_tag_entry  (fill_tag_entry),
    .walk_clear      (walk_clear),
    .walk_read       (walk_read),
    .walk_set        (walk_set),
    .flush_clear     (flush_clear),
    .squash          (squash),
    .issue_lookup    (issue_lookup),
    .issue_fill_read (issue_fill_read),
    .issue_deliver   (issue_deliver),
    .issue_walk      (issue_walk),
    .access_lookup   (access_lookup),
    .access_deliver  (access_deliver),
    .access_set      (access_set),
    .access_entry    (access_entry),
    .access_waiter   (access_waiter),
    .decide_lookup   (decide_lookup),
    .decide_fill     (decide_fill),
    .decide_deliver  (decide_deliver),
    .decide_flush    (decide_flush),
    .decide_set      (decide_set),
    .decide_tag      (decide_tag),
    .decide_core     (decide_core),
    .decide_rtag     (decide_rtag),
    .decide_buffer   (decide_buffer),
    .decide_entry    (decide_entry),
    .decide_word     (decide_word)
  );

  rfc_plru u_plru (
    .clk         (clk),
    .rst_n       (reset_n),
    .access_set  (access_set),
    .decide_set  (decide_set),
    .result_set  (result_set),
    .decide_bits (decide_bits),
    .touch       (touch),
    .touch_way   (touch_way),
    .clear       (walk_clear),
    .clear_set   (walk_set)
  );

  rfc_decide #(
    .MISS_DEPTH (MISS_DEPTH)
  ) u_decide (
    .clk            (clk),
    .rst_n          (reset_n),
    .decide_lookup  (decide_lookup),
    .decide_fill    (decide_fill),
    .decide_deliver (decide_deliver),
    .decide_set     (decide_set),
    .decide_tag     (decide_tag),
    .decide_core    (decide_core),
    .decide_rtag    (decide_rtag),
    .decide_buffer  (decide_buffer),
    .decide_error   (decide_error),
    .decide_word    (decide_word),
    .decide_bits    (decide_bits),
    .match          (match),
    .waiters_full   (waiters_full),
    .excluders      (excluders),
    .excluded       (excluded),
    .table_full     (table_full),
    .below_quota    (below_quota),
    .credit_ok      (credit_ok),
    .fill_store     (fill_store),
    .entry_victim   (entry_victim),
    .waiter_core    (waiter_core),
    .waiter_rtag    (waiter_rtag),
    .waiter_last    (waiter_last),
    .allocate       (allocate),
    .merge          (merge),
    .victim         (victim),
    .store          (store),
    .counted        (counted),
    .squash         (squash),
    .squash_credit  (squash_credit),
    .squash_blocker (squash_blocker),
    .retire         (retire),
    .touch          (touch),
    .touch_way      (touch_way),
    .credit_use     (credit_use),
    .result_read    (result_read),
    .result_write   (result_write),
    .result_deliver (result_deliver),
    .result_last    (result_last),
    .result_way     (result_way),
    .result_set     (result_set),
    .result_core    (result_core),
    .result_rtag    (result_rtag),
    .result_buffer  (result_buffer),
    .result_error   (result_error)
  );

  rfc_miss_table #(
    .MISS_DEPTH (MISS_DEPTH)
  ) u_miss_table (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .decide_set    (decide_set),
    .decide_tag    (decide_tag),
    .decide_core   (decide_core),
    .decide_rtag   (decide_rtag),
    .decide_entry  (decide_entry),
    .access_entry  (access_entry),
    .access_waiter (access_waiter),
    .entry_valid   (entry_valid),
    .match         (match),
    .waiters_full  (waiters_full),
    .excluders     (excluders),
    .excluded      (excluded),
    .table_full    (table_full),
    .table_empty   (table_empty),
    .awaiting_fill (awaiting_fill),
    .allocate      (allocate),
    .merge         (merge),
    .victim        (victim),
    .store         (store),
    .counted       (counted),
    .close         (decide_fill),
    .retire        (decide_deliver && waiter_last),
    .entry_tag     (entry_tag),
    .entry_victim  (entry_victim),
    .entry_store   (entry_store),
    .entry_counted (entry_counted),
    .entry_owner   (entry_owner),
    .waiter_core   (waiter_core),
    .waiter_rtag   (waiter_rtag),
    .waiter_last   (waiter_last),
    .active_entry  (active_entry),
    .active_set    (active_set),
    .active_last   (active_last),
    .miss_valid    (miss_valid),
    .miss_entry    (miss_entry),
    .miss_ref      (miss_ref),
    .miss_x        (miss_x),
    .miss_y        (miss_y)
  );

  rfc_occupancy u_occupancy (
    .clk               (clk),
    .rst_n             (reset_n),
    .quota             (quota),
    .occupancy         (occupancy),
    .below_quota       (below_quota),
    .pending_add       (allocate && counted),
    .pending_add_tile  (decide_core),
    .pending_drop      (pending_drop),
    .pending_drop_tile (entry_owner),
    .line_gain         (decide_fill && fill_store),
    .line_gain_tile    (entry_owner),
    .fill_loss         (fill_loss),
    .flush_loss        (flush_clear),
    .line_owner        ({decide_word[62:61], decide_word[46:45], decide_word[30:29], decide_word[14:13]})
  );

  rfc_fill_seq u_fill_seq (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_error      (fill_error),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit),
    .awaiting_fill   (awaiting_fill),
    .active_last     (active_last),
    .deliver_safe    (deliver_safe),
    .issue_read      (issue_fill_read),
    .issue_deliver   (issue_deliver),
    .request_read    (request_read),
    .request_deliver (request_deliver),
    .fill_hold       (fill_hold),
    .active_buffer   (active_buffer),
    .active_entry    (active_entry),
    .active_waiter   (active_waiter),
    .decide_fill     (decide_fill),
    .decide_buffer   (decide_buffer),
    .way_valid       ({decide_word[63], decide_word[47], decide_word[31], decide_word[15]}),
    .entry_tag       (entry_tag),
    .entry_victim    (entry_victim),
    .entry_store     (entry_store),
    .entry_counted   (entry_counted),
    .entry_owner     (entry_owner),
    .decide_error    (decide_error),
    .fill_store      (fill_store),
    .fill_replace    (fill_replace),
    .fill_tag_entry  (fill_tag_entry),
    .fill_loss       (fill_loss),
    .pending_drop    (pending_drop),
    .result_buffer   (result_buffer),
    .data_deliver    (data_deliver),
    .data_last       (data_last),
    .data_buffer     (data_buffer),
    .buffer_line     (buffer_line)
  );

  rfc_walker u_walker (
    .clk           (clk),
    .rst_n         (reset_n),
    .flush_valid   (flush_valid),
    .flush_mask    (flush_mask),
    .flush_done    (flush_done),
    .table_empty   (table_empty),
    .access_lookup (access_lookup),
    .decide_lookup (decide_lookup),
    .lookup_hold   (walker_hold),
    .walk_clear    (walk_clear),
    .walk_read     (walk_read),
    .walk_set      (walk_set),
    .issue_walk    (issue_walk),
    .decide_flush  (decide_flush),
    .decide_set    (decide_set),
    .way_valid     ({decide_word[63], decide_word[47], decide_word[31], decide_word[15]}),
    .way_ref       ({decide_word[60:59], decide_word[44:43], decide_word[28:27], decide_word[12:11]}),
    .flush_clear   (flush_clear)
  );

  rfc_data_array u_data_array (
    .clk            (clk),
    .rst_n          (reset_n),
    .result_read    (result_read),
    .result_write   (result_write),
    .result_deliver (result_deliver),
    .result_last    (result_last),
    .result_way     (result_way),
    .result_set     (result_set),
    .result_core    (result_core),
    .result_rtag    (result_rtag),
    .result_buffer  (result_buffer),
    .result_error   (result_error),
    .write_line     (buffer_line),
    .data_hit       (data_hit),
    .data_deliver   (data_deliver),
    .data_last      (data_last),
    .data_buffer    (data_buffer),
    .data_error     (data_error),
    .data_core      (data_core),
    .data_rtag      (data_rtag),
    .read_line      (read_line)
  );

  rfc_bank_out u_bank_out (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .rsp_credit     (rsp_credit),
    .rsp_valid      (rsp_valid),
    .rsp_core       (rsp_core),
    .rsp_data       (rsp_data),
    .data_hit       (data_hit),
    .data_deliver   (data_deliver),
    .data_error     (data_error),
    .data_core      (data_core),
    .data_rtag      (data_rtag),
    .read_line      (read_line),
    .buffer_line    (buffer_line),
    .credit_use     (credit_use),
    .access_lookup  (access_lookup),
    .access_deliver (access_deliver),
    .decide_lookup  (decide_lookup),
    .decide_deliver (decide_deliver),
    .credit_ok      (credit_ok),
    .deliver_safe   (deliver_safe)
  );

endmodule
