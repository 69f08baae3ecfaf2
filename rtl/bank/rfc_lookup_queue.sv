module rfc_lookup_queue #(
  parameter int MISS_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  lookup_valid,
  input  logic [1:0]            lookup_core,
  input  logic [7:0]            lookup_tag,
  input  logic [1:0]            lookup_ref,
  input  logic [8:0]            lookup_x,
  input  logic [9:0]            lookup_y,
  output logic                  lookup_credit,

  input  logic                  credit_ok,
  input  logic [MISS_DEPTH-1:0] entry_valid,
  output logic                  head_ready,
  output logic [1:0]            head_core,
  output logic [7:0]            head_rtag,
  output logic [7:0]            head_set,
  output logic [12:0]           head_tag,

  input  logic                  issue,
  input  logic                  squash,
  input  logic                  squash_credit,
  input  logic [MISS_DEPTH-1:0] squash_blocker,
  input  logic                  retire
);

  localparam int DEPTH = 8;

  // input register
  logic        input_valid;
  logic [30:0] input_lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_lookup <= {lookup_core, lookup_tag, lookup_y[3:0], lookup_x[3:0], lookup_ref, lookup_y[9:4], lookup_x[8:4]};
  end

  // entries, kept from arrival until the decision retires them
  logic [3:0]  write_ptr;
  logic [3:0]  issue_ptr;
  logic [3:0]  retire_ptr;
  logic [30:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [30:0] entry_q;

    rfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (input_valid && write_ptr[2:0] == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= input_lookup;
    end

    assign entry[i] = entry_q;
  end

  // oldest lookup not yet issued, taken from the input register when the
  // queue holds none, so that a lookup can issue in the cycle after arrival
  logic        from_input;
  logic        head_available;
  logic [30:0] head;

  assign from_input = issue_ptr == write_ptr;
  assign head_available = !from_input || input_valid;
  assign head = from_input ? input_lookup : entry[issue_ptr[2:0]];
  assign {head_core, head_rtag, head_set, head_tag} = head;

  // replay wait, tested as a level until the head issues again
  logic                  wait_credit;
  logic                  wait_miss;
  logic [MISS_DEPTH-1:0] blocker;
  logic                  blocker_gone;

  assign blocker_gone = |(blocker & ~entry_valid);
  assign head_ready = head_available && !(wait_credit && !credit_ok) && !(wait_miss && !blocker_gone);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      issue_ptr <= '0;
      retire_ptr <= '0;
      wait_credit <= 1'b0;
      wait_miss <= 1'b0;
      lookup_credit <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 4'(input_valid);
      retire_ptr <= retire_ptr + 4'(retire);
      lookup_credit <= retire;
      if (squash) begin
        issue_ptr <= retire_ptr;
        wait_credit <= squash_credit;
        wait_miss <= !squash_credit;
      end else if (issue) begin
        issue_ptr <= issue_ptr + 4'd1;
        wait_credit <= 1'b0;
        wait_miss <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (squash) begin
      blocker <= squash_blocker;
    end
  end

endmodule
