module rfc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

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

  output logic [39:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [255:0] axi_rdata,
  input  logic [3:0]   axi_rid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         axi_rvalid,
  output logic         axi_rready,

  input  logic         ahb_hsel,
  input  logic         ahb_hwrite,
  input  logic         ahb_hready,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [27:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [27:0]  scan_out
);

  // core reset: asserts at once, releases on clk, then two stages to every partition.
  // the partitions register it once more at their ports, so the top's own units take a
  // third stage and every level leaves reset on the same edge
  logic       rst_sync_n;
  logic       rst_stage1_n;
  logic       rst_stage2_n;
  logic       rst_xbar_n;
  logic [3:0] rst_bank_n;
  logic       rst_fill_n;
  logic       rst_cdc_n;

  rfc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  // one second-stage flop per destination, so each can sit beside it and all release on one edge
  always_ff @(posedge clk) begin
    rst_stage1_n <= rst_sync_n;
    rst_xbar_n <= rst_stage1_n;
    rst_bank_n <= {4{rst_stage1_n}};
    rst_stage2_n <= rst_stage1_n;
    rst_fill_n <= rst_stage2_n;
    rst_cdc_n <= rst_stage2_n;
  end

  // port gates
  // the gates stay closed until the reset has passed the three stages to every unit, because a
  // pulse that spans at most one clk edge releases the synchronizer before the units are reset
  logic [2:0] rst_hold_n;
  logic       rst_gate_n;

  always_ff @(posedge clk) begin
    rst_hold_n <= {rst_hold_n[1:0], rst_sync_n};
  end

  assign rst_gate_n = rst_sync_n && (&rst_hold_n);

  // crossbar to banks
  logic [3:0]         lookup_valid;
  logic [3:0][1:0]    lookup_core;
  logic [3:0][7:0]    lookup_tag;
  logic [3:0][1:0]    lookup_ref;
  logic [3:0][8:0]    lookup_x;
  logic [3:0][9:0]    lookup_y;
  logic [3:0]         lookup_credit;
  logic [3:0]         bank_rsp_valid;
  logic [3:0][1:0]    bank_rsp_core;
  logic [3:0][263:0]  bank_rsp_data;
  logic [3:0]         bank_rsp_credit;

  // fill group
  logic [3:0]         miss_valid;
  logic [3:0][3:0]    miss_entry;
  logic [3:0][1:0]    miss_ref;
  logic [3:0][8:0]    miss_x;
  logic [3:0][9:0]    miss_y;
  logic [3:0]         fill_valid;
  logic [3:0]         fill_entry;
  logic               fill_error;
  logic [255:0]       fill_data;
  logic [3:0]         fill_credit;
  logic               flush_valid;
  logic [3:0]         flush_mask;
  logic [3:0]         flush_done;
  logic [43:0]        quota;
  logic [3:0][43:0]   occupancy;

  // core side register set
  logic [10:0]        pic_width;
  logic [11:0]        pic_height;
  logic [15:0]        pitch;
  logic [3:0][34:0]   ref_base;
  logic               ports_open;

  rfc_xbar u_xbar (
    .clk                 (clk),
    .rst_n               (rst_xbar_n),
    .rst_sync_n          (rst_gate_n),
    .ports_open          (ports_open),
    .pic_width           (pic_width),
    .pic_height          (pic_height),
    .core0_req_valid   (core0_req_valid),
    .core0_req_ready   (core0_req_ready),
    .core0_req_data    (core0_req_data),
    .core0_rsp_valid   (core0_rsp_valid),
    .core0_rsp_data    (core0_rsp_data),
    .core1_req_valid   (core1_req_valid),
    .core1_req_ready   (core1_req_ready),
    .core1_req_data    (core1_req_data),
    .core1_rsp_valid   (core1_rsp_valid),
    .core1_rsp_data    (core1_rsp_data),
    .core2_req_valid   (core2_req_valid),
    .core2_req_ready   (core2_req_ready),
    .core2_req_data    (core2_req_data),
    .core2_rsp_valid   (core2_rsp_valid),
    .core2_rsp_data    (core2_rsp_data),
    .core3_req_valid   (core3_req_valid),
    .core3_req_ready   (core3_req_ready),
    .core3_req_data    (core3_req_data),
    .core3_rsp_valid   (core3_rsp_valid),
    .core3_rsp_data    (core3_rsp_data),
    .bank0_lookup_valid  (lookup_valid[0]),
    .bank0_lookup_core   (lookup_core[0]),
    .bank0_lookup_tag    (lookup_tag[0]),
    .bank0_lookup_ref    (lookup_ref[0]),
    .bank0_lookup_x      (lookup_x[0]),
    .bank0_lookup_y      (lookup_y[0]),
    .bank0_lookup_credit (lookup_credit[0]),
    .bank0_rsp_valid     (bank_rsp_valid[0]),
    .bank0_rsp_core      (bank_rsp_core[0]),
    .bank0_rsp_data      (bank_rsp_data[0]),
    .bank0_rsp_credit    (bank_rsp_credit[0]),
    .bank1_lookup_valid  (lookup_valid[1]),
    .bank1_lookup_core   (lookup_core[1]),
    .bank1_lookup_tag    (lookup_tag[1]),
    .bank1_lookup_ref    (lookup_ref[1]),
    .bank1_lookup_x      (lookup_x[1]),
    .bank1_lookup_y      (lookup_y[1]),
    .bank1_lookup_credit (lookup_credit[1]),
    .bank1_rsp_valid     (bank_rsp_valid[1]),
    .bank1_rsp_core      (bank_rsp_core[1]),
    .bank1_rsp_data      (bank_rsp_data[1]),
    .bank1_rsp_credit    (bank_rsp_credit[1]),
    .bank2_lookup_valid  (lookup_valid[2]),
    .bank2_lookup_core   (lookup_core[2]),
    .bank2_lookup_tag    (lookup_tag[2]),
    .bank2_lookup_ref    (lookup_ref[2]),
    .bank2_lookup_x      (lookup_x[2]),
    .bank2_lookup_y      (lookup_y[2]),
    .bank2_lookup_credit (lookup_credit[2]),
    .bank2_rsp_valid     (bank_rsp_valid[2]),
    .bank2_rsp_core      (bank_rsp_core[2]),
    .bank2_rsp_data      (bank_rsp_data[2]),
    .bank2_rsp_credit    (bank_rsp_credit[2]),
    .bank3_lookup_valid  (lookup_valid[3]),
    .bank3_lookup_core   (lookup_core[3]),
    .bank3_lookup_tag    (lookup_tag[3]),
    .bank3_lookup_ref    (lookup_ref[3]),
    .bank3_lookup_x      (lookup_x[3]),
    .bank3_lookup_y      (lookup_y[3]),
    .bank3_lookup_credit (lookup_credit[3]),
    .bank3_rsp_valid     (bank_rsp_valid[3]),
    .bank3_rsp_core      (bank_rsp_core[3]),
    .bank3_rsp_data      (bank_rsp_data[3]),
    .bank3_rsp_credit    (bank_rsp_credit[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:4]),
    .scan_out            (scan_out[11:4])
  );

  rfc_bank u_bank0 (
    .clk           (clk),
    .rst_n         (rst_bank_n[0]),
    .lookup_valid  (lookup_valid[0]),
    .lookup_core   (lookup_core[0]),
    .lookup_tag    (lookup_tag[0]),
    .lookup_ref    (lookup_ref[0]),
    .lookup_x      (lookup_x[0]),
    .lookup_y      (lookup_y[0]),
    .lookup_credit (lookup_credit[0]),
    .rsp_valid     (bank_rsp_valid[0]),
    .rsp_core      (bank_rsp_core[0]),
    .rsp_data      (bank_rsp_data[0]),
    .rsp_credit    (bank_rsp_credit[0]),
    .miss_valid    (miss_valid[0]),
    .miss_entry    (miss_entry[0]),
    .miss_ref      (miss_ref[0]),
    .miss_x        (miss_x[0]),
    .miss_y        (miss_y[0]),
    .fill_valid    (fill_valid[0]),
    .fill_entry    (fill_entry),
    .fill_error    (fill_error),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[0]),
    .flush_valid   (flush_valid),
    .flush_mask    (flush_mask),
    .flush_done    (flush_done[0]),
    .quota         (quota),
    .occupancy     (occupancy[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  rfc_bank u_bank1 (
    .clk           (clk),
    .rst_n         (rst_bank_n[1]),
    .lookup_valid  (lookup_valid[1]),
    .lookup_core   (lookup_core[1]),
    .lookup_tag    (lookup_tag[1]),
    .lookup_ref    (lookup_ref[1]),
    .lookup_x      (lookup_x[1]),
    .lookup_y      (lookup_y[1]),
    .lookup_credit (lookup_credit[1]),
    .rsp_valid     (bank_rsp_valid[1]),
    .rsp_core      (bank_rsp_core[1]),
    .rsp_data      (bank_rsp_data[1]),
    .rsp_credit    (bank_rsp_credit[1]),
    .miss_valid    (miss_valid[1]),
    .miss_entry    (miss_entry[1]),
    .miss_ref      (miss_ref[1]),
    .miss_x        (miss_x[1]),
    .miss_y        (miss_y[1]),
    .fill_valid    (fill_valid[1]),
    .fill_entry    (fill_entry),
    .fill_error    (fill_error),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[1]),
    .flush_valid   (flush_valid),
    .flush_mask    (flush_mask),
    .flush_done    (flush_done[1]),
    .quota         (quota),
    .occupancy     (occupancy[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  rfc_bank u_bank2 (
    .clk           (clk),
    .rst_n         (rst_bank_n[2]),
    .lookup_valid  (lookup_valid[2]),
    .lookup_core   (lookup_core[2]),
    .lookup_tag    (lookup_tag[2]),
    .lookup_ref    (lookup_ref[2]),
    .lookup_x      (lookup_x[2]),
    .lookup_y      (lookup_y[2]),
    .lookup_credit (lookup_credit[2]),
    .rsp_valid     (bank_rsp_valid[2]),
    .rsp_core      (bank_rsp_core[2]),
    .rsp_data      (bank_rsp_data[2]),
    .rsp_credit    (bank_rsp_credit[2]),
    .miss_valid    (miss_valid[2]),
    .miss_entry    (miss_entry[2]),
    .miss_ref      (miss_ref[2]),
    .miss_x        (miss_x[2]),
    .miss_y        (miss_y[2]),
    .fill_valid    (fill_valid[2]),
    .fill_entry    (fill_entry),
    .fill_error    (fill_error),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[2]),
    .flush_valid   (flush_valid),
    .flush_mask    (flush_mask),
    .flush_done    (flush_done[2]),
    .quota         (quota),
    .occupancy     (occupancy[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  rfc_bank u_bank3 (
    .clk           (clk),
    .rst_n         (rst_bank_n[3]),
    .lookup_valid  (lookup_valid[3]),
    .lookup_core   (lookup_core[3]),
    .lookup_tag    (lookup_tag[3]),
    .lookup_ref    (lookup_ref[3]),
    .lookup_x      (lookup_x[3]),
    .lookup_y      (lookup_y[3]),
    .lookup_credit (lookup_credit[3]),
    .rsp_valid     (bank_rsp_valid[3]),
    .rsp_core      (bank_rsp_core[3]),
    .rsp_data      (bank_rsp_data[3]),
    .rsp_credit    (bank_rsp_credit[3]),
    .miss_valid    (miss_valid[3]),
    .miss_entry    (miss_entry[3]),
    .miss_ref      (miss_ref[3]),
    .miss_x        (miss_x[3]),
    .miss_y        (miss_y[3]),
    .fill_valid    (fill_valid[3]),
    .fill_entry    (fill_entry),
    .fill_error    (fill_error),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[3]),
    .flush_valid   (flush_valid),
    .flush_mask    (flush_mask),
    .flush_done    (flush_done[3]),
    .quota         (quota),
    .occupancy     (occupancy[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  // fill engine and axi
  logic arvalid_q;
  logic rready_q;
  logic axi_error_event;

  rfc_fill_engine u_fill_engine (
    .clk         (clk),
    .rst_n       (rst_fill_n),
    .scan_en     (scan_en),
    .pitch       (pitch),
    .ref_base    (ref_base),
    .miss_valid  (miss_valid),
    .miss_entry  (miss_entry),
    .miss_ref    (miss_ref),
    .miss_x      (miss_x),
    .miss_y      (miss_y),
    .fill_valid  (fill_valid),
    .fill_entry  (fill_entry),
    .fill_error  (fill_error),
    .fill_data   (fill_data),
    .fill_credit (fill_credit),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arvalid (arvalid_q),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rerror  (axi_rresp[1]),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (rready_q),
    .error_event (axi_error_event)
  );

  // no handshake on either channel from the moment rst_n falls
  assign axi_arvalid = arvalid_q && rst_gate_n;
  assign axi_rready = rready_q && rst_gate_n;

  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;

  // registers and the crossing
  logic [10:0]        reg_pic_width;
  logic [11:0]        reg_pic_height;
  logic [15:0]        reg_pitch;
  logic [3:0][34:0]   reg_ref_base;
  logic [3:0][10:0]   reg_quota;
  logic               commit_start;
  logic               flush_start;
  logic [3:0]         flush_mask_start;
  logic               command_pending;
  logic               command_idle;
  logic               commit_busy;
  logic               flush_busy;
  logic               set_valid_status;
  logic               status_update;
  logic               status_error;
  logic [3:0][43:0]   status_occupancy;
  logic               register_reset_n;

  rfc_ahb_regs u_ahb_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .register_reset_n (register_reset_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .reg_pic_width    (reg_pic_width),
    .reg_pic_height   (reg_pic_height),
    .reg_pitch        (reg_pitch),
    .reg_ref_base     (reg_ref_base),
    .reg_quota        (reg_quota),
    .commit_start     (commit_start),
    .flush_start      (flush_start),
    .flush_mask_start (flush_mask_start),
    .command_pending  (command_pending),
    .command_idle     (command_idle),
    .commit_busy      (commit_busy),
    .flush_busy       (flush_busy),
    .set_valid        (set_valid_status),
    .status_update    (status_update),
    .status_error     (status_error),
    .status_occupancy (status_occupancy)
  );

  rfc_cfg_cdc u_cfg_cdc (
    .hclk             (hclk),
    .register_reset_n (register_reset_n),
    .clk              (clk),
    .rst_n            (rst_cdc_n),
    .scan_en          (scan_en),
    .reg_pic_width    (reg_pic_width),
    .reg_pic_height   (reg_pic_height),
    .reg_pitch        (reg_pitch),
    .reg_ref_base     (reg_ref_base),
    .reg_quota        (reg_quota),
    .commit_start     (commit_start),
    .flush_start      (flush_start),
    .flush_mask_start (flush_mask_start),
    .command_pending  (command_pending),
    .command_idle     (command_idle),
    .commit_busy      (commit_busy),
    .flush_busy       (flush_busy),
    .set_valid_status (set_valid_status),
    .status_update    (status_update),
    .status_error     (status_error),
    .status_occupancy (status_occupancy),
    .pic_width        (pic_width),
    .pic_height       (pic_height),
    .pitch            (pitch),
    .ref_base         (ref_base),
    .quota            (quota),
    .ports_open       (ports_open),
    .flush_valid      (flush_valid),
    .flush_mask       (flush_mask),
    .flush_done       (flush_done),
    .occupancy        (occupancy),
    .error_event      (axi_error_event)
  );

  // own chains are stitched by the flow
  assign scan_out[3:0] = 4'd0;

endmodule
