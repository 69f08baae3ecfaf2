// a cluster top whose AR valid comes from a register that no reset clears and whose HRESP is
// left undriven, so that the reset check must report both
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
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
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
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out
);

  logic pending;

  always_ff @(posedge clk) begin
    pending <= pending & axi_arready;
  end

  assign core0_req_ready = rst_n;
  assign core1_req_ready = rst_n;
  assign core2_req_ready = rst_n;
  assign core3_req_ready = rst_n;
  assign core0_rsp_valid = 1'b0;
  assign core1_rsp_valid = 1'b0;
  assign core2_rsp_valid = 1'b0;
  assign core3_rsp_valid = 1'b0;
  assign core0_rsp_data = '0;
  assign core1_rsp_data = '0;
  assign core2_rsp_data = '0;
  assign core3_rsp_data = '0;
  assign axi_araddr = '0;
  assign axi_arid = '0;
  assign axi_arlen = '0;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = '0;
  assign axi_arvalid = pending;
  assign axi_rready = 1'b1;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hrdata = '0;
  assign ahb_hresp = 1'bz;
  assign scan_out = '0;

endmodule
