module rfc_plru (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [7:0] access_set,
  input  logic [7:0] decide_set,
  input  logic [7:0] result_set,
  output logic [2:0] decide_bits,

  input  logic       touch,
  input  logic [1:0] touch_way,
  input  logic       clear,
  input  logic [7:0] clear_set
);

  // bit 0 picks the half, bits 1 and 2 the way in the low and high half;
  // each bit points at the side to be replaced next
  logic [2:0] bits [256];
  logic [2:0] read_bits;
  logic [2:0] touched;
  logic       last_touch;
  logic [2:0] last_bits;

  // a touch is registered with its set (the decision register) and written
  // to the array one cycle later, so the late touch reaches three flops and
  // not every bit. Both reads take the registered touch where the set matches.
  always_ff @(posedge clk) begin
    if (last_touch && result_set == access_set) begin
      read_bits <= last_bits;
    end else begin
      read_bits <= bits[access_set];
    end
  end

  assign decide_bits = (last_touch && result_set == decide_set) ? last_bits : read_bits;

  assign touched[0] = !touch_way[1];
  assign touched[1] = touch_way[1] ? decide_bits[1] : !touch_way[0];
  assign touched[2] = touch_way[1] ? !touch_way[0] : decide_bits[2];

  always_ff @(posedge clk) begin
    if (clear) begin
      bits[clear_set] <= 3'b000;
    end else if (last_touch) begin
      bits[result_set] <= last_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_touch <= 1'b0;
    end else begin
      last_touch <= touch;
    end
  end

  always_ff @(posedge clk) begin
    last_bits <= touched;
  end

endmodule
