module rfc_fill_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fill_valid,
  input  logic [3:0]   fill_entry,
  input  logic         fill_error,
  input  logic [255:0] fill_data,
  output logic         fill_credit,

  input  logic         awaiting_fill,
  input  logic [1:0]   active_last,
  input  logic         deliver_safe,
  input  logic         issue_read,
  input  logic         issue_deliver,
  output logic         request_read,
  output logic         request_deliver,
  output logic         fill_hold,
  output logic         active_buffer,
  output logic [3:0]   active_entry,
  output logic [1:0]   active_waiter,

  input  logic         decide_fill,
  input  logic         decide_buffer,
  input  logic [3:0]   way_valid,
  input  logic [12:0]  entry_tag,
  input  logic [1:0]   entry_victim,
  input  logic         entry_store,
  input  logic         entry_counted,
  input  logic [1:0]   entry_owner,
  output logic         decide_error,
  output logic         fill_store,
  output logic [3:0]   fill_replace,
  output logic [15:0]  fill_tag_entry,
  output logic [3:0]   fill_loss,
  output logic         pending_drop,

  input  logic         result_buffer,
  input  logic         data_deliver,
  input  logic         data_last,
  input  logic         data_buffer,
  output logic [255:0] buffer_line
);

  // fill buffer
  logic         fill_valid_in;
  logic         capture_ptr;
  logic         capture_target;
  logic [1:0]   busy;
  logic [1:0]   queued;
  logic [255:0] line [2];
  logic [3:0]   entry [2];
  logic         error [2];

  // no logic stands in front of the buffer: the free entry next in turn is
  // clocked while any miss is outstanding, and its clock stops once the
  // registered fill_valid shows that it took a fill
  assign capture_target = capture_ptr ^ fill_valid_in;

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic         buffer_clk;
    logic [255:0] line_q;
    logic [3:0]   entry_q;
    logic         error_q;

    rfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (awaiting_fill && !busy[i] && capture_target == 1'(i)),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      line_q <= fill_data;
      entry_q <= fill_entry;
      error_q <= fill_error;
    end

    assign line[i] = line_q;
    assign entry[i] = entry_q;
    assign error[i] = error_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_in <= 1'b0;
      capture_ptr <= 1'b0;
    end else begin
      fill_valid_in <= fill_valid;
      capture_ptr <= capture_target;
    end
  end

  // sequencer: tag read, then one delivery per waiter once the tag read has
  // been decided and no waiter can join, one fill at a time
  logic       sequence_ptr;
  logic       started;
  logic       closed;
  logic [2:0] next_waiter;
  logic       deliveries_issued;
  logic       want_read;
  logic       want_deliver;

  assign active_buffer = sequence_ptr;
  assign active_entry = entry[sequence_ptr];
  assign active_waiter = next_waiter[1:0];

  assign deliveries_issued = closed && next_waiter > {1'b0, active_last};
  assign want_read = queued[sequence_ptr] && !started;
  assign want_deliver = started && closed && !deliveries_issued;

  assign request_read = want_read;
  assign request_deliver = want_deliver && deliver_safe;
  assign fill_hold = request_read || want_deliver;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      queued <= '0;
      sequence_ptr <= 1'b0;
      started <= 1'b0;
      closed <= 1'b0;
      next_waiter <= '0;
      fill_credit <= 1'b0;
    end else begin
      if (fill_valid_in) begin
        busy[capture_ptr] <= 1'b1;
        queued[capture_ptr] <= 1'b1;
      end
      if (data_deliver && data_last) begin
        busy[data_buffer] <= 1'b0;
      end
      fill_credit <= data_deliver && data_last;

      if (issue_read) begin
        queued[sequence_ptr] <= 1'b0;
        started <= 1'b1;
        closed <= 1'b0;
        next_waiter <= '0;
      end else if (started && deliveries_issued) begin
        started <= 1'b0;
        sequence_ptr <= !sequence_ptr;
      end else begin
        if (decide_fill) begin
          closed <= 1'b1;
        end
        if (issue_deliver) begin
          next_waiter <= next_waiter + 3'd1;
        end
      end
    end
  end

  // read-modify-write of the tag word
  logic [3:0] victim_select;

  assign decide_error = error[decide_buffer];
  assign fill_store = entry_store && !decide_error;
  assign victim_select = 4'b0001 << entry_victim;
  assign fill_replace = (decide_fill && fill_store) ? victim_select : 4'b0000;
  assign fill_tag_entry = {1'b1, entry_owner, entry_tag};
  assign fill_loss = fill_replace & way_valid;
  assign pending_drop = decide_fill && entry_counted;

  // one line mux serves the data write (decision register) and the delivery
  // (data stage); the next tag read comes two slots after the last delivery,
  // so the two never need different entries in one cycle. The select is
  // registered, since it fans out to every bit.
  logic line_select;

  always_ff @(posedge clk) begin
    line_select <= (decide_fill && fill_store) ? decide_buffer : result_buffer;
  end

  assign buffer_line = line[line_select];

endmodule
