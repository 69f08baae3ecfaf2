`timescale 1ns / 1ps

module reset_check_tb;

  localparam realtime CLK_PERIOD = 0.938;
  localparam realtime HCLK_PERIOD = 2.5;
  localparam int CLK_CONTROLS = 10;
  localparam int HCLK_CONTROLS = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;

  logic         core0_req_valid = 1'b0;
  logic         core1_req_valid = 1'b0;
  logic         core2_req_valid = 1'b0;
  logic         core3_req_valid = 1'b0;
  logic [39:0]  core0_req_data = '0;
  logic [39:0]  core1_req_data = '0;
  logic [39:0]  core2_req_data = '0;
  logic [39:0]  core3_req_data = '0;
  wire          core0_req_ready;
  wire          core1_req_ready;
  wire          core2_req_ready;
  wire          core3_req_ready;
  wire          core0_rsp_valid;
  wire          core1_rsp_valid;
  wire          core2_rsp_valid;
  wire          core3_rsp_valid;
  wire  [263:0] core0_rsp_data;
  wire  [263:0] core1_rsp_data;
  wire  [263:0] core2_rsp_data;
  wire  [263:0] core3_rsp_data;

  wire  [39:0]  axi_araddr;
  wire  [3:0]   axi_arid;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  wire  [3:0]   axi_arcache;
  wire  [2:0]   axi_arprot;
  wire          axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [255:0] axi_rdata = '0;
  logic [3:0]   axi_rid = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  wire          axi_rready;

  logic         ahb_hsel = 1'b0;
  logic         ahb_hwrite = 1'b0;
  logic         ahb_hready = 1'b1;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [27:0]  scan_in = '0;
  wire  [27:0]  scan_out;

  rfc_top dut (.*);

  // clocks, hclk out of phase with clk
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // control outputs by clock
  wire [CLK_CONTROLS-1:0] clk_controls = {
    core0_req_ready, core1_req_ready, core2_req_ready, core3_req_ready,
    core0_rsp_valid, core1_rsp_valid, core2_rsp_valid, core3_rsp_valid,
    axi_arvalid, axi_rready
  };
  string clk_names [CLK_CONTROLS] = '{
    "core0_req_ready", "core1_req_ready", "core2_req_ready", "core3_req_ready",
    "core0_rsp_valid", "core1_rsp_valid", "core2_rsp_valid", "core3_rsp_valid",
    "axi_arvalid", "axi_rready"
  };
  wire [HCLK_CONTROLS-1:0] hclk_controls = {ahb_hreadyout, ahb_hresp};
  string hclk_names [HCLK_CONTROLS] = '{"ahb_hreadyout", "ahb_hresp"};

  bit checking = 1'b0;
  int clk_samples = 0;
  int hclk_samples = 0;
  int clk_unknown [CLK_CONTROLS];
  int hclk_unknown [HCLK_CONTROLS];
  realtime clk_first [CLK_CONTROLS];
  realtime hclk_first [HCLK_CONTROLS];

  // the packed vectors hold the first name in their top bit
  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      for (int i = 0; i < CLK_CONTROLS; i++) begin
        if ($isunknown(clk_controls[CLK_CONTROLS - 1 - i])) begin
          if (clk_unknown[i] == 0) clk_first[i] = $realtime;
          clk_unknown[i]++;
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_samples++;
      for (int i = 0; i < HCLK_CONTROLS; i++) begin
        if ($isunknown(hclk_controls[HCLK_CONTROLS - 1 - i])) begin
          if (hclk_unknown[i] == 0) hclk_first[i] = $realtime;
          hclk_unknown[i]++;
        end
      end
    end
  end

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  // both resets from time 0; checks start once they have reached every register stage. the
  // crossing's toggles take known values only in a reset of both domains that lasts about 8 hclk
  // cycles, so power-up holds both for 12
  initial begin
    int faults;
    for (int i = 0; i < CLK_CONTROLS; i++) clk_unknown[i] = 0;
    for (int i = 0; i < HCLK_CONTROLS; i++) hclk_unknown[i] = 0;
    clk_cycles(8);
    hclk_cycles(2);
    checking = 1'b1;
    hclk_cycles(10);

    // AMBA releases hresetn on an hclk edge, and the core reset follows a few cycles later
    @(posedge hclk);
    #0.05 hresetn = 1'b1;
    clk_cycles(4);
    #0.2 rst_n = 1'b1;
    clk_cycles(400);

    // each reset alone, while the other domain runs
    #0.2 rst_n = 1'b0;
    clk_cycles(6);
    #0.2 rst_n = 1'b1;
    clk_cycles(300);
    @(posedge hclk);
    #0.05 hresetn = 1'b0;
    hclk_cycles(3);
    #0.05 hresetn = 1'b1;
    clk_cycles(100);

    faults = 0;
    for (int i = 0; i < CLK_CONTROLS; i++) begin
      $display("reset check %s clk %0d samples %0d unknown", clk_names[i], clk_samples, clk_unknown[i]);
      if (clk_unknown[i] != 0) begin
        $display("FAULT %s is unknown at %.3f ns and in %0d samples", clk_names[i], clk_first[i], clk_unknown[i]);
        faults++;
      end
    end
    for (int i = 0; i < HCLK_CONTROLS; i++) begin
      $display("reset check %s hclk %0d samples %0d unknown", hclk_names[i], hclk_samples, hclk_unknown[i]);
      if (hclk_unknown[i] != 0) begin
        $display("FAULT %s is unknown at %.3f ns and in %0d samples", hclk_names[i], hclk_first[i], hclk_unknown[i]);
        faults++;
      end
    end
    if (clk_samples == 0 || hclk_samples == 0) begin
      $display("FAULT no samples taken");
      faults++;
    end
    if (faults != 0) $error("reset check: %0d control outputs unknown", faults);
    else $display("reset check: every control output known in %0d clk and %0d hclk samples", clk_samples, hclk_samples);
    $finish;
  end

endmodule
