module rfc_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_sync_n,
  input  logic         ports_open,
  input  logic [10:0]  pic_width,
  input  logic [11:0]  pic_height,
  input  logic         core0_req_valid,
  output logic         core0_req_ready,
  input  logic [39:0]  core0_req_data,
  output logic         core0_rsp_valid,
  output logic [263:0] core0_rsp_data,
  input  logic         core1_req_valid,
  output logic         core1_req_ready,
  input  logic [39:0]  core1_req_data,
  output logic         core1_rsp_valid,
  output logic [263:0] core1_rsp_data,
  input  logic         core2_req_valid,
  output logic         core2_req_ready,
  input  logic [39:0]  core2_req_data,
  output logic         core2_rsp_valid,
  output logic [263:0] core2_rsp_data,
  input  logic         core3_req_valid,
  output logic         core3_req_ready,
  input  logic [39:0]  core3_req_data,
  output logic         core3_rsp_valid,
  output logic [263:0] core3_rsp_data,
  output logic         bank0_lookup_valid,
  output logic [1:0]   bank0_lookup_core,
  output logic [7:0]   bank0_lookup_tag,
  output logic [1:0]   bank0_lookup_ref,
  output logic [8:0]   bank0_lookup_x,
  output logic [9:0]   bank0_lookup_y,
  input  logic         bank0_lookup_credit,
  input  logic         bank0_rsp_valid,
  input  logic [1:0]   bank0_rsp_core,
  input  logic [263:0] bank0_rsp_data,
  output logic         bank0_rsp_credit,
  output logic         bank1_lookup_valid,
  output logic [1:0]   bank1_lookup_core,
  output logic [7:0]   bank1_lookup_tag,
  output logic [1:0]   bank1_lookup_ref,
  output logic [8:0]   bank1_lookup_x,
  output logic [9:0]   bank1_lookup_y,
  input  logic         bank1_lookup_credit,
  input  logic         bank1_rsp_valid,
  input  logic [1:0]   bank1_rsp_core,
  input  logic [263:0] bank1_rsp_data,
  output logic         bank1_rsp_credit,
  output logic         bank2_lookup_valid,
  output logic [1:0]   bank2_lookup_core,
  output logic [7:0]   bank2_lookup_tag,
  output logic [1:0]   bank2_lookup_ref,
  output logic [8:0]   bank2_lookup_x,
  output logic [9:0]   bank2_lookup_y,
  input  logic         bank2_lookup_credit,
  input  logic         bank2_rsp_valid,
  input  logic [1:0]   bank2_rsp_core,
  input  logic [263:0] bank2_rsp_data,
  output logic         bank2_rsp_credit,
  output logic         bank3_lookup_valid,
  output logic [1:0]   bank3_lookup_core,
  output logic [7:0]   bank3_lookup_tag,
  output logic [1:0]   bank3_lookup_ref,
  output logic [8:0]   bank3_lookup_x,
  output logic [9:0]   bank3_lookup_y,
  input  logic         bank3_lookup_credit,
  input  logic         bank3_rsp_valid,
  input  logic [1:0]   bank3_rsp_core,
  input  logic [263:0] bank3_rsp_data,
  output logic         bank3_rsp_credit,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  logic               ports_open_q;
  logic [10:0]        width_q;
  logic [11:0]        height_q;
  logic [3:0]         port_ready;
  logic [3:0][3:0]    port_request;
  logic [3:0][3:0]    port_grant;
  logic [3:0][7:0]    port_tag;
  logic [3:0][1:0]    port_reference;
  logic [3:0][8:0]    port_x;
  logic [3:0][9:0]    port_y;
  logic [3:0][3:0]    bank_request;
  logic [3:0][3:0]    bank_grant;
  logic [3:0][3:0]    queue_request;
  logic [3:0][3:0]    queue_grant;
  logic [3:0][263:0]  queue_data;
  logic [3:0][3:0]    core_request;
  logic [3:0][3:0]    core_grant;
  logic [3:0]         core_rsp_valid;

  // port register of the reset, as in every partition
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // picture and port state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ports_open_q <= 1'b0;
    end else begin
      ports_open_q <= ports_open;
    end
  end

  always_ff @(posedge clk) begin
    width_q <= pic_width;
    height_q <= pic_height;
  end

  // core ports
  rfc_core_port u_core_port0 (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .ports_open     (ports_open_q),
    .pic_width      (width_q),
    .pic_height     (height_q),
    .req_valid      (core0_req_valid),
    .req_data       (core0_req_data),
    .ready          (port_ready[0]),
    .request        (port_request[0]),
    .tag            (port_tag[0]),
    .reference_slot (port_reference[0]),
    .x_block        (port_x[0]),
    .y_block        (port_y[0]),
    .grant          (port_grant[0])
  );

  rfc_core_port u_core_port1 (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .ports_open     (ports_open_q),
    .pic_width      (width_q),
    .pic_height     (height_q),
    .req_valid      (core1_req_valid),
    .req_data       (core1_req_data),
    .ready          (port_ready[1]),
    .request        (port_request[1]),
    .tag            (port_tag[1]),
    .reference_slot (port_reference[1]),
    .x_block        (port_x[1]),
    .y_block        (port_y[1]),
    .grant          (port_grant[1])
  );

  rfc_core_port u_core_port2 (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .ports_open     (ports_open_q),
    .pic_width      (width_q),
    .pic_height     (height_q),
    .req_valid      (core2_req_valid),
    .req_data       (core2_req_data),
    .ready          (port_ready[2]),
    .request        (port_request[2]),
    .tag            (port_tag[2]),
    .reference_slot (port_reference[2]),
    .x_block        (port_x[2]),
    .y_block        (port_y[2]),
    .grant          (port_grant[2])
  );

  rfc_core_port u_core_port3 (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .ports_open     (ports_open_q),
    .pic_width      (width_q),
    .pic_height     (height_q),
    .req_valid      (core3_req_valid),
    .req_data       (core3_req_data),
    .ready          (port_ready[3]),
    .request        (port_request[3]),
    .tag            (port_tag[3]),
    .reference_slot (port_reference[3]),
    .x_block        (port_x[3]),
    .y_block        (port_y[3]),
    .grant          (port_grant[3])
  );

  // requests to the banks and grants back
  for (genvar core = 0; core < 4; core++) begin : g_core
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign bank_request[bank][core] = port_request[core][bank];
      assign port_grant[core][bank] = bank_grant[bank][core];
      assign core_request[core][bank] = queue_request[bank][core];
      assign queue_grant[bank][core] = core_grant[core][bank];
    end
  end

  // bank arbiters
  rfc_bank_arbiter u_bank_arbiter0 (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .request           (bank_request[0]),
    .request_tag       (port_tag),
    .request_reference (port_reference),
    .request_x         (port_x),
    .request_y         (port_y),
    .grant             (bank_grant[0]),
    .lookup_valid      (bank0_lookup_valid),
    .lookup_core       (bank0_lookup_core),
    .lookup_tag        (bank0_lookup_tag),
    .lookup_reference  (bank0_lookup_ref),
    .lookup_x          (bank0_lookup_x),
    .lookup_y          (bank0_lookup_y),
    .lookup_credit     (bank0_lookup_credit)
  );

  rfc_bank_arbiter u_bank_arbiter1 (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .request           (bank_request[1]),
    .request_tag       (port_tag),
    .request_reference (port_reference),
    .request_x         (port_x),
    .request_y         (port_y),
    .grant             (bank_grant[1]),
    .lookup_valid      (bank1_lookup_valid),
    .lookup_core       (bank1_lookup_core),
    .lookup_tag        (bank1_lookup_tag),
    .lookup_reference  (bank1_lookup_ref),
    .lookup_x          (bank1_lookup_x),
    .lookup_y          (bank1_lookup_y),
    .lookup_credit     (bank1_lookup_credit)
  );

  rfc_bank_arbiter u_bank_arbiter2 (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .request           (bank_request[2]),
    .request_tag       (port_tag),
    .request_reference (port_reference),
    .request_x         (port_x),
    .request_y         (port_y),
    .grant             (bank_grant[2]),
    .lookup_valid      (bank2_lookup_valid),
    .lookup_core       (bank2_lookup_core),
    .lookup_tag        (bank2_lookup_tag),
    .lookup_reference  (bank2_lookup_ref),
    .lookup_x          (bank2_lookup_x),
    .lookup_y          (bank2_lookup_y),
    .lookup_credit     (bank2_lookup_credit)
  );

  rfc_bank_arbiter u_bank_arbiter3 (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .request           (bank_request[3]),
    .request_tag       (port_tag),
    .request_reference (port_reference),
    .request_x         (port_x),
    .request_y         (port_y),
    .grant             (bank_grant[3]),
    .lookup_valid      (bank3_lookup_valid),
    .lookup_core       (bank3_lookup_core),
    .lookup_tag        (bank3_lookup_tag),
    .lookup_reference  (bank3_lookup_ref),
    .lookup_x          (bank3_lookup_x),
    .lookup_y          (bank3_lookup_y),
    .lookup_credit     (bank3_lookup_credit)
  );

  // response queues
  rfc_rsp_queue u_rsp_queue0 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .rsp_valid  (bank0_rsp_valid),
    .rsp_core   (bank0_rsp_core),
    .rsp_data   (bank0_rsp_data),
    .rsp_credit (bank0_rsp_credit),
    .request    (queue_request[0]),
    .head_data  (queue_data[0]),
    .grant      (queue_grant[0])
  );

  rfc_rsp_queue u_rsp_queue1 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .rsp_valid  (bank1_rsp_valid),
    .rsp_core   (bank1_rsp_core),
    .rsp_data   (bank1_rsp_data),
    .rsp_credit (bank1_rsp_credit),
    .request    (queue_request[1]),
    .head_data  (queue_data[1]),
    .grant      (queue_grant[1])
  );

  rfc_rsp_queue u_rsp_queue2 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .rsp_valid  (bank2_rsp_valid),
    .rsp_core   (bank2_rsp_core),
    .rsp_data   (bank2_rsp_data),
    .rsp_credit (bank2_rsp_credit),
    .request    (queue_request[2]),
    .head_data  (queue_data[2]),
    .grant      (queue_grant[2])
  );

  rfc_rsp_queue u_rsp_queue3 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .rsp_valid  (bank3_rsp_valid),
    .rsp_core   (bank3_rsp_core),
    .rsp_data   (bank3_rsp_data),
    .rsp_credit (bank3_rsp_credit),
    .request    (queue_request[3]),
    .head_data  (queue_data[3]),
    .grant      (queue_grant[3])
  );

  // response arbiters
  rfc_rsp_arbiter u_rsp_arbiter0 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .request      (core_request[0]),
    .request_data (queue_data),
    .grant        (core_grant[0]),
    .rsp_valid    (core_rsp_valid[0]),
    .rsp_data     (core0_rsp_data)
  );

  rfc_rsp_arbiter u_rsp_arbiter1 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .request      (core_request[1]),
    .request_data (queue_data),
    .grant        (core_grant[1]),
    .rsp_valid    (core_rsp_valid[1]),
    .rsp_data     (core1_rsp_data)
  );

  rfc_rsp_arbiter u_rsp_arbiter2 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .request      (core_request[2]),
    .request_data (queue_data),
    .grant        (core_grant[2]),
    .rsp_valid    (core_rsp_valid[2]),
    .rsp_data     (core2_rsp_data)
  );

  rfc_rsp_arbiter u_rsp_arbiter3 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .request      (core_request[3]),
    .request_data (queue_data),
    .grant        (core_grant[3]),
    .rsp_valid    (core_rsp_valid[3]),
    .rsp_data     (core3_rsp_data)
  );

  // core handshake gates
  // rst_n arrives three edges after the reset synchronizer asserts, so its
  // unregistered output gates ready and rsp_valid to stop core transfers
  // from the moment the reset input falls
  assign core0_req_ready = port_ready[0] & rst_sync_n;
  assign core1_req_ready = port_ready[1] & rst_sync_n;
  assign core2_req_ready = port_ready[2] & rst_sync_n;
  assign core3_req_ready = port_ready[3] & rst_sync_n;
  assign core0_rsp_valid = core_rsp_valid[0] & rst_sync_n;
  assign core1_rsp_valid = core_rsp_valid[1] & rst_sync_n;
  assign core2_rsp_valid = core_rsp_valid[2] & rst_sync_n;
  assign core3_rsp_valid = core_rsp_valid[3] & rst_sync_n;

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
