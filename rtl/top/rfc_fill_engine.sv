module rfc_fill_engine (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [15:0]         pitch,
  input  logic [3:0][34:0]    ref_base,

  input  logic [3:0]          miss_valid,
  input  logic [3:0][3:0]     miss_entry,
  input  logic [3:0][1:0]     miss_ref,
  input  logic [3:0][8:0]     miss_x,
  input  logic [3:0][9:0]     miss_y,

  output logic [3:0]          fill_valid,
  output logic [3:0]          fill_entry,
  output logic                fill_error,
  output logic [255:0]        fill_data,
  input  logic [3:0]          fill_credit,

  output logic [39:0]         axi_araddr,
  output logic [3:0]          axi_arid,
  output logic                axi_arvalid,
  input  logic                axi_arready,
  input  logic [255:0]        axi_rdata,
  input  logic [3:0]          axi_rid,
  input  logic                axi_rerror,
  input  logic                axi_rvalid,
  output logic                axi_rready,

  output logic                error_event
);

  // miss capture
  logic [3:0]       miss_valid_q;
  logic [3:0][24:0] miss_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid_q <= '0;
    end else begin
      miss_valid_q <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      miss_q[b] <= {miss_entry[b], miss_ref[b], miss_y[b], miss_x[b]};
    end
  end

  // miss queues
  // 16 entries hold the largest miss table and a bank sends each entry once, so no queue can overflow
  logic [3:0][4:0]  write_pointer;
  logic [3:0][4:0]  read_pointer;
  logic [3:0]       queue_request;
  logic [3:0][24:0] queue_head;
  logic [24:0]      queue_entry [4][16];

  for (genvar b = 0; b < 4; b++) begin : g_queue
    for (genvar e = 0; e < 16; e++) begin : g_entry
      logic        entry_clk;
      logic [24:0] entry_q;

      rfc_clock_gate u_gate (
        .clk       (clk),
        .enable    (miss_valid_q[b] && write_pointer[b][3:0] == 4'(e)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= miss_q[b];
      end

      assign queue_entry[b][e] = entry_q;
    end

    assign queue_head[b] = queue_entry[b][read_pointer[b][3:0]];
  end

  // bank round robin and id allocation
  logic [1:0]      last_bank;
  logic            grant_valid;
  logic [1:0]      grant_bank;
  logic            id_free;
  logic [3:0]      free_id;
  logic            advance;
  logic            pop;
  logic [15:0]     table_valid;
  logic [24:0]     grant_head;
  logic [3:0][4:0] write_next;
  logic [3:0][4:0] read_next;

  // rotating priority, starting after the last bank served
  always_comb begin
    grant_valid = 1'b0;
    grant_bank = last_bank;
    for (int i = 4; i >= 1; i--) begin
      if (queue_request[2'(last_bank + 2'(i))]) begin
        grant_valid = 1'b1;
        grant_bank = 2'(last_bank + 2'(i));
      end
    end
  end

  // lowest free id
  always_comb begin
    id_free = 1'b0;
    free_id = '0;
    for (int i = 15; i >= 0; i--) begin
      if (!table_valid[i]) begin
        id_free = 1'b1;
        free_id = 4'(i);
      end
    end
  end

  assign pop = advance && grant_valid && id_free;
  assign grant_head = queue_head[grant_bank];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_next[b] = write_pointer[b] + 5'(miss_valid_q[b]);
      read_next[b] = read_pointer[b] + 5'(pop && grant_bank == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_request <= '0;
      last_bank <= '0;
    end else begin
      write_pointer <= write_next;
      read_pointer <= read_next;
      for (int b = 0; b < 4; b++) begin
        queue_request[b] <= write_next[b] != read_next[b];
      end
      if (pop) begin
        last_bank <= grant_bank;
      end
    end
  end

  // address stage 1: yc * pitch in two halves
  logic        s1_valid;
  logic [3:0]  s1_id;
  logic [1:0]  s1_bank;
  logic [3:0]  s1_entry;
  logic [1:0]  s1_ref;
  logic [9:0]  s1_xc;
  logic [10:0] s1_yc;
  logic        s1_clk;

  rfc_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_id <= free_id;
    s1_bank <= grant_bank;
    s1_entry <= grant_head[24:21];
    s1_ref <= grant_head[20:19];
    s1_yc <= {grant_head[18:9], grant_bank[1]};
    s1_xc <= {grant_head[8:0], grant_bank[0]};
  end

  // outstanding table by arid
  // the id is taken at the pop, and its bank and entry are written from stage 1
  logic [15:0][1:0] table_bank;
  logic [15:0][3:0] table_entry;
  logic             send;
  logic [3:0]       head_rid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (pop && free_id == 4'(i)) begin
          table_valid[i] <= 1'b1;
        end else if (send && head_rid == 4'(i)) begin
          table_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (s1_valid && s1_id == 4'(i)) begin
        table_bank[i] <= s1_bank;
        table_entry[i] <= s1_entry;
      end
    end
  end

  // address stage 2: base + the two halves of the row + xc, the base chosen in stage 1
  logic        s2_valid;
  logic [3:0]  s2_id;
  logic [34:0] s2_base;
  logic [9:0]  s2_xc;
  logic [18:0] s2_row_low;
  logic [18:0] s2_row_high;
  logic        s2_clk;
  logic [34:0] s2_line;

  rfc_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (advance && s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_id <= s1_id;
    s2_base <= ref_base[s1_ref];
    s2_xc <= s1_xc;
    s2_row_low <= s1_yc * pitch[7:0];
    s2_row_high <= s1_yc * pitch[15:8];
  end

  assign s2_line = s2_base + {8'd0, s2_row_high, 8'd0} + 35'(s2_row_low) + 35'(s2_xc);

  // ar register with a skid entry, so arready reaches no further than this stage
  logic        skid_valid;
  logic [3:0]  skid_id;
  logic [34:0] skid_line;
  logic        skid_clk;
  logic        ar_valid_q;
  logic [3:0]  ar_id_q;
  logic [34:0] ar_line_q;
  logic        ar_free;

  assign advance = !skid_valid;
  assign ar_free = !ar_valid_q || axi_arready;

  rfc_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (s2_valid && !skid_valid && !ar_free),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_id <= s2_id;
    skid_line <= s2_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      skid_valid <= 1'b0;
      ar_valid_q <= 1'b0;
    end else begin
      if (advance) begin
        s1_valid <= pop;
        s2_valid <= s1_valid;
      end
      if (skid_valid) begin
        skid_valid <= !ar_free;
      end else begin
        skid_valid <= s2_valid && !ar_free;
      end
      if (ar_free) begin
        ar_valid_q <= skid_valid || s2_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_free) begin
      ar_id_q <= skid_valid ? skid_id : s2_id;
      ar_line_q <= skid_valid ? skid_line : s2_line;
    end
  end

  assign axi_araddr = {ar_line_q, 5'd0};
  assign axi_arid = ar_id_q;
  assign axi_arvalid = ar_valid_q;

  // r buffer: two slots, so rready can come from a flop and still take a beat every cycle
  logic [1:0][255:0] slot_data;
  logic [1:0][3:0]   slot_rid;
  logic [1:0]        slot_error;
  logic              write_slot;
  logic              read_slot;
  logic [1:0]        slot_count;
  logic              rready_q;
  logic              accept;
  logic [1:0]        count_next;

  assign accept = axi_rvalid && rready_q;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         slot_clk;
    logic [255:0] data_q;
    logic [3:0]   rid_q;
    logic         error_q;

    rfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept && write_slot == 1'(s)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= axi_rdata;
      rid_q <= axi_rid;
      error_q <= axi_rerror;
    end

    assign slot_data[s] = data_q;
    assign slot_rid[s] = rid_q;
    assign slot_error[s] = error_q;
  end

  assign count_next = slot_count + 2'(accept) - 2'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      slot_count <= '0;
      rready_q <= 1'b0;
    end else begin
      if (accept) begin
        write_slot <= !write_slot;
      end
      if (send) begin
        read_slot <= !read_slot;
      end
      slot_count <= count_next;
      rready_q <= count_next != 2'd2;
    end
  end

  assign axi_rready = rready_q;

  // fill bus, two credits per bank, beats in arrival order
  logic [3:0][1:0] credit;
  logic [3:0]      credit_return;
  logic [1:0][1:0] slot_bank;
  logic [1:0]      slot_ready;
  logic [1:0]      head_bank;
  logic            head_error;
  logic            fill_clk;
  logic [3:0]      fill_valid_q;
  logic            error_event_q;

  // both slots look up their bank, so the slot pointer only picks a result
  for (genvar s = 0; s < 2; s++) begin : g_slot_bank
    assign slot_bank[s] = table_bank[slot_rid[s]];
    assign slot_ready[s] = credit[slot_bank[s]] != 2'd0;
  end

  assign head_rid = slot_rid[read_slot];
  assign head_error = slot_error[read_slot];
  assign head_bank = slot_bank[read_slot];
  assign send = slot_count != 2'd0 && slot_ready[read_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      credit <= {4{2'd2}};
      fill_valid_q <= '0;
      error_event_q <= 1'b0;
    end else begin
      credit_return <= fill_credit;
      for (int b = 0; b < 4; b++) begin
        credit[b] <= credit[b] + 2'(credit_return[b]) - 2'(send && head_bank == 2'(b));
        fill_valid_q[b] <= send && head_bank == 2'(b);
      end
      error_event_q <= send && head_error;
    end
  end

  rfc_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= slot_data[read_slot];
    fill_entry <= table_entry[head_rid];
    fill_error <= head_error;
  end

  assign fill_valid = fill_valid_q;
  assign error_event = error_event_q;

endmodule
