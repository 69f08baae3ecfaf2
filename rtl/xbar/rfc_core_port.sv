module rfc_core_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ports_open,
  input  logic [10:0] pic_width,
  input  logic [11:0] pic_height,
  input  logic        req_valid,
  input  logic [39:0] req_data,
  output logic        ready,
  output logic [3:0]  request,
  output logic [7:0]  tag,
  output logic [1:0]  reference_slot,
  output logic [8:0]  x_block,
  output logic [9:0]  y_block,
  input  logic [3:0]  grant
);

  logic        tail_slot;
  logic        head_slot;
  logic [1:0]  held;
  logic        arrived;
  logic        write_slot;
  logic [1:0]  slot_enable;
  logic [1:0]  slot_clk;
  logic [39:0] slot_data [2];
  logic [39:0] head_data;
  logic        head_valid;
  logic        taken;
  logic [1:0]  held_next;
  logic [14:0] x;
  logic [14:0] y;
  logic        x_above;
  logic        y_above;
  logic [9:0]  x_last;
  logic [10:0] y_last;
  logic [9:0]  x_clamped;
  logic [10:0] y_clamped;
  logic [1:0]  bank;

  // port buffer
  // the capture slot follows from flops alone, so req_data goes straight to
  // the slot flops and req_valid only into arrived
  assign write_slot = tail_slot ^ arrived;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign slot_enable[slot] = ready & (write_slot == 1'(slot));

    rfc_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_enable[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[slot])
    );

    logic [39:0] data;

    always_ff @(posedge slot_clk[slot]) begin
      data <= req_data;
    end

    assign slot_data[slot] = data;
  end

  assign head_valid = (held != 2'd0) | arrived;
  assign head_data = slot_data[head_slot];
  assign taken = |grant;
  assign held_next = held + {1'b0, arrived} - {1'b0, taken};

  // ready counts a request in every cycle in which it is high, which keeps
  // req_valid out of its logic. it drops only when the head is not taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_slot <= 1'b0;
      head_slot <= 1'b0;
      held <= 2'd0;
      arrived <= 1'b0;
      ready <= 1'b0;
    end else begin
      tail_slot <= write_slot;
      head_slot <= head_slot ^ taken;
      held <= held_next;
      arrived <= req_valid & ready;
      ready <= ports_open & (held_next + {1'b0, ready} <= 2'd1);
    end
  end

  // clamp to the picture
  assign x = head_data[14:0];
  assign y = head_data[29:15];
  assign x_last = 10'(pic_width - 11'd1);
  assign y_last = 11'(pic_height - 12'd1);
  assign x_above = !x[14] & (x[13:0] >= 14'(pic_width));
  assign y_above = !y[14] & (y[13:0] >= 14'(pic_height));
  assign x_clamped = x[14] ? 10'd0 : (x_above ? x_last : x[9:0]);
  assign y_clamped = y[14] ? 11'd0 : (y_above ? y_last : y[10:0]);

  // bank select
  assign bank = {y_clamped[0], x_clamped[0]};
  assign request = {4{head_valid}} & (4'b0001 << bank);

  assign tag = head_data[39:32];
  assign reference_slot = head_data[31:30];
  assign x_block = x_clamped[9:1];
  assign y_block = y_clamped[10:1];

endmodule
