module rfc_data_array (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         result_read,
  input  logic         result_write,
  input  logic         result_deliver,
  input  logic         result_last,
  input  logic [1:0]   result_way,
  input  logic [7:0]   result_set,
  input  logic [1:0]   result_core,
  input  logic [7:0]   result_rtag,
  input  logic         result_buffer,
  input  logic         result_error,
  input  logic [255:0] write_line,

  output logic         data_hit,
  output logic         data_deliver,
  output logic         data_last,
  output logic         data_buffer,
  output logic         data_error,
  output logic [1:0]   data_core,
  output logic [7:0]   data_rtag,
  output logic [255:0] read_line
);

  // way w is held in macros 2w (bits 127:0) and 2w + 1 (bits 255:128); only
  // the way that is read or written is enabled
  logic [255:0] way_line [4];

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic enable;

    assign enable = (result_read || result_write) && result_way == 2'(w);

    rfc_sram_256x128 u_low (
      .clk   (clk),
      .ce    (enable),
      .we    (result_write),
      .addr  (result_set),
      .wdata (write_line[127:0]),
      .rdata (way_line[w][127:0])
    );

    rfc_sram_256x128 u_high (
      .clk   (clk),
      .ce    (enable),
      .we    (result_write),
      .addr  (result_set),
      .wdata (write_line[255:128]),
      .rdata (way_line[w][255:128])
    );
  end

  // data stage
  logic [1:0] data_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_hit <= 1'b0;
      data_deliver <= 1'b0;
    end else begin
      data_hit <= result_read;
      data_deliver <= result_deliver;
    end
  end

  always_ff @(posedge clk) begin
    data_last <= result_last;
    data_way <= result_way;
    data_buffer <= result_buffer;
    data_error <= result_error;
    data_core <= result_core;
    data_rtag <= result_rtag;
  end

  assign read_line = way_line[data_way];

endmodule
