module rfc_rsp_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rsp_valid,
  input  logic [1:0]   rsp_core,
  input  logic [263:0] rsp_data,
  output logic         rsp_credit,
  output logic [3:0]   request,
  output logic [263:0] head_data,
  input  logic [3:0]   grant
);

  localparam int Depth = 6;

  logic [Depth-1:0] tail_entry;
  logic [Depth-1:0] head_entry;
  logic [2:0]       held;
  logic             arrived;
  logic [Depth-1:0] write_entry;
  logic             full;
  logic             head_valid;
  logic [1:0]       head_core;
  logic             taken;
  logic [Depth-1:0] entry_enable;
  logic [Depth-1:0] entry_clk;
  logic [1:0]       entry_core [Depth];
  logic [263:0]     entry_data [Depth];

  // entry write
  // the capture entry follows from flops alone and is clocked whenever the
  // queue has room, so the bank's response pins go straight to flops.
  // credits keep a response from arriving while the queue is full.
  assign write_entry = arrived ? {tail_entry[Depth-2:0], tail_entry[Depth-1]} : tail_entry;
  assign full = (held + {2'd0, arrived}) == 3'(Depth);

  for (genvar entry = 0; entry < Depth; entry++) begin : g_entry
    assign entry_enable[entry] = !full & write_entry[entry];

    rfc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_enable[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    logic [1:0]   core;
    logic [263:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      core <= rsp_core;
      data <= rsp_data;
    end

    assign entry_core[entry] = core;
    assign entry_data[entry] = data;
  end

  // queue head
  always_comb begin
    head_core = 2'd0;
    head_data = 264'd0;
    for (int entry = 0; entry < Depth; entry++) begin
      head_core |= {2{head_entry[entry]}} & entry_core[entry];
      head_data |= {264{head_entry[entry]}} & entry_data[entry];
    end
  end

  assign head_valid = (held != 3'd0) | arrived;
  assign request = {4{head_valid}} & (4'b0001 << head_core);
  assign taken = |grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_entry <= Depth'(1);
      head_entry <= Depth'(1);
      held <= 3'd0;
      arrived <= 1'b0;
      rsp_credit <= 1'b0;
    end else begin
      tail_entry <= write_entry;
      if (taken) begin
        head_entry <= {head_entry[Depth-2:0], head_entry[Depth-1]};
      end
      held <= held + {2'd0, arrived} - {2'd0, taken};
      arrived <= rsp_valid;
      rsp_credit <= taken;
    end
  end

endmodule
