module rfc_cfg_cdc (
  input  logic                hclk,
  input  logic                register_reset_n,
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [10:0]         reg_pic_width,
  input  logic [11:0]         reg_pic_height,
  input  logic [15:0]         reg_pitch,
  input  logic [3:0][34:0]    reg_ref_base,
  input  logic [3:0][10:0]    reg_quota,
  input  logic                commit_start,
  input  logic                flush_start,
  input  logic [3:0]          flush_mask_start,
  input  logic                command_pending,
  output logic                command_idle,
  output logic                commit_busy,
  output logic                flush_busy,
  output logic                set_valid_status,
  output logic                status_update,
  output logic                status_error,
  output logic [3:0][43:0]    status_occupancy,

  output logic [10:0]         pic_width,
  output logic [11:0]         pic_height,
  output logic [15:0]         pitch,
  output logic [3:0][34:0]    ref_base,
  output logic [43:0]         quota,
  output logic                ports_open,
  output logic                flush_valid,
  output logic [3:0]          flush_mask,
  input  logic [3:0]          flush_done,
  input  logic [3:0][43:0]    occupancy,
  input  logic                error_event
);

  // hclk side synchronizers, none cleared by hresetn
  logic core_rst_n_sync;
  logic request_toggle;
  logic ack_toggle;
  logic ack_sync;
  logic set_valid;
  logic set_valid_sync;
  logic status_request;
  logic status_ack;
  logic status_ack_sync;

  rfc_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_rst_n_sync)
  );

  rfc_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  rfc_sync u_set_valid_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (set_valid),
    .q     (set_valid_sync)
  );

  rfc_sync u_status_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // the handshake state is cleared only when both domains are in reset together
  logic       cold_reset;
  logic [3:0] cold_history;

  assign cold_reset = !register_reset_n && !core_rst_n_sync;

  always_ff @(posedge hclk) begin
    cold_history <= {cold_history[2:0], cold_reset};
  end

  // a cold reset that has lasted four edges saw the core side in reset after every request that
  // was in flight reached it, and that cannot take a set again before hresetn rises. only then
  // may the held copy change with a request in flight, and the request toggle be cleared
  logic cold_settled;
  logic cold_cleared;

  assign cold_settled = cold_reset && (&cold_history[2:0]);
  assign cold_cleared = cold_reset && (&cold_history);

  // send: copy, wait three cycles, flip the request
  logic       fetch_start;
  logic       waiting;
  logic [1:0] wait_count;
  logic       fetching;
  logic       in_flight;
  logic       send_idle;
  logic       send_idle_q;
  logic       settle;
  logic       reload_pending;
  logic       reload;
  logic       keep_set;
  logic       cut_off;

  assign in_flight = request_toggle != ack_sync;
  assign send_idle = !waiting && !in_flight;

  always_ff @(posedge hclk) begin
    send_idle_q <= send_idle;
  end

  // set_valid_sync can trail the acknowledge by a cycle, so whether the core side holds a set is
  // read only once no send has been in flight for two edges. a core side that holds one keeps
  // it, and the held copy is its set, so only a core side without a set gets the reset values
  assign settle = send_idle && send_idle_q;
  assign reload = reload_pending && (cold_settled || settle && !set_valid_sync);
  assign keep_set = reload_pending && settle && set_valid_sync && core_rst_n_sync;
  assign command_idle = send_idle && (!reload_pending || reload || keep_set);
  assign fetch_start = command_idle && !command_pending && !set_valid_sync
    && core_rst_n_sync && register_reset_n;

  always_ff @(posedge hclk) begin
    if (cold_reset) begin
      reload_pending <= 1'b1;
    end else if (reload || keep_set) begin
      reload_pending <= 1'b0;
    end
  end

  // held copy of the committed set
  logic [10:0]      held_pic_width;
  logic [11:0]      held_pic_height;
  logic [15:0]      held_pitch;
  logic [3:0][34:0] held_ref_base;
  logic [43:0]      held_quota;
  logic             held_flush;
  logic [3:0]       held_mask;
  logic             held_clk;

  rfc_clock_gate u_held_gate (
    .clk       (hclk),
    .enable    (commit_start || reload),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  // the register block's reset values
  always_ff @(posedge held_clk) begin
    if (commit_start) begin
      held_pic_width <= reg_pic_width;
      held_pic_height <= reg_pic_height;
      held_pitch <= reg_pitch;
      held_ref_base <= reg_ref_base;
      held_quota <= reg_quota;
    end else begin
      held_pic_width <= 11'd1024;
      held_pic_height <= 12'd2048;
      held_pitch <= 16'd1024;
      held_ref_base <= '0;
      held_quota <= {4{11'd1024}};
    end
  end

  always_ff @(posedge hclk) begin
    if (cold_reset) begin
      waiting <= 1'b0;
      wait_count <= '0;
      fetching <= 1'b0;
      if (cold_cleared) begin
        request_toggle <= 1'b0;
      end
    end else if (waiting) begin
      wait_count <= wait_count + 2'd1;
      if (wait_count == 2'd2) begin
        waiting <= 1'b0;
        // set_valid can trail the acknowledge by a cycle, so a fetch started then is dropped here
        if (!(fetching && set_valid_sync)) begin
          request_toggle <= !request_toggle;
        end
      end
    end else if (commit_start || flush_start || fetch_start) begin
      waiting <= 1'b1;
      wait_count <= '0;
      fetching <= fetch_start;
    end
    if (commit_start || flush_start || fetch_start) begin
      held_flush <= flush_start;
      if (flush_start) begin
        held_mask <= flush_mask_start;
      end
    end else if (reload) begin
      held_flush <= 1'b0;
      held_mask <= '0;
    end
  end

  // edges since the request toggle last changed, up to 4
  logic [2:0] request_age;

  always_ff @(posedge hclk) begin
    if (cold_cleared || waiting && wait_count == 2'd2) begin
      request_age <= '0;
    end else if (request_age != 3'd4) begin
      request_age <= request_age + 3'd1;
    end
  end

  // the busy bits leave out a request that a cold reset cut off and the core side acknowledges
  // without acting on it. a flush whose toggle changed less than four edges before may instead
  // have reached a core side that had just left a short reset, and then still runs
  always_ff @(posedge hclk) begin
    if (cold_reset && (!held_flush || request_age == 3'd4 || cold_settled)) begin
      cut_off <= 1'b1;
    end else if (!in_flight && !cold_reset) begin
      cut_off <= 1'b0;
    end
  end

  assign commit_busy = waiting || (in_flight && !cut_off);
  assign flush_busy = commit_busy && held_flush;
  assign set_valid_status = set_valid_sync;

  // core side of the set handshake
  logic             request_sync;
  logic             capture;
  logic             flush_active;
  logic [3:0]       flush_done_q;
  logic [3:0]       flush_seen;
  logic             flush_valid_q;
  logic             set_clk;

  rfc_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // after its own reset the core side takes no set while hresetn is 0: it acknowledges a
  // request then without taking it, and the fetch after release brings the held copy
  logic ahb_running;
  logic pending;
  logic decline;

  rfc_sync u_ahb_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (register_reset_n),
    .q     (ahb_running)
  );

  assign pending = request_sync != ack_toggle;
  assign capture = rst_n && pending && !flush_active && (set_valid || ahb_running);
  assign decline = rst_n && pending && !set_valid && !ahb_running;

  rfc_clock_gate u_set_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (set_clk)
  );

  always_ff @(posedge set_clk) begin
    pic_width <= held_pic_width;
    pic_height <= held_pic_height;
    pitch <= held_pitch;
    ref_base <= held_ref_base;
    quota <= held_quota;
    flush_mask <= held_mask;
  end

  // a core reset acknowledges whatever is in flight, so the hclk side never waits on it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_toggle <= request_sync;
      set_valid <= 1'b0;
      flush_active <= 1'b0;
      flush_done_q <= '0;
      flush_seen <= '0;
      flush_valid_q <= 1'b0;
    end else begin
      flush_done_q <= flush_done;
      flush_valid_q <= capture && held_flush;
      if (capture) begin
        set_valid <= 1'b1;
        flush_seen <= '0;
        if (held_flush) begin
          flush_active <= 1'b1;
        end else begin
          ack_toggle <= request_sync;
        end
      end else if (flush_active) begin
        flush_seen <= flush_seen | flush_done_q;
        if (&(flush_seen | flush_done_q)) begin
          flush_active <= 1'b0;
          ack_toggle <= request_sync;
        end
      end else if (decline) begin
        ack_toggle <= request_sync;
      end
    end
  end

  assign ports_open = set_valid;
  assign flush_valid = flush_valid_q;

  // status snapshot, sampled on each request from the hclk side
  // no reset stops this loop, so a reset of one side can never tear a snapshot
  logic              status_request_sync;
  logic              sample;
  logic              error_pending;
  logic [3:0][43:0]  snapshot_occupancy;
  logic              snapshot_error;
  logic              snapshot_clk;

  rfc_sync u_status_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_request),
    .q     (status_request_sync)
  );

  always_ff @(posedge clk) begin
    status_ack <= status_request_sync;
  end

  assign sample = status_request_sync != status_ack;

  rfc_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (sample),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_occupancy <= occupancy;
    snapshot_error <= error_pending || error_event;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pending <= 1'b0;
    end else if (sample) begin
      error_pending <= 1'b0;
    end else if (error_event) begin
      error_pending <= 1'b1;
    end
  end

  // hclk side of the status handshake
  // the first answer after a cold reset carries no snapshot
  logic status_done;
  logic status_started;
  logic status_update_q;
  logic status_clk;

  assign status_done = status_ack_sync == status_request;

  always_ff @(posedge hclk) begin
    if (cold_reset) begin
      status_request <= 1'b0;
      status_started <= 1'b0;
      status_update_q <= 1'b0;
    end else begin
      status_update_q <= status_done && status_started;
      if (status_done) begin
        status_request <= !status_request;
        status_started <= 1'b1;
      end
    end
  end

  rfc_clock_gate u_status_gate (
    .clk       (hclk),
    .enable    (status_done && status_started),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_occupancy <= snapshot_occupancy;
    status_error <= snapshot_error;
  end

  assign status_update = status_update_q;

endmodule
