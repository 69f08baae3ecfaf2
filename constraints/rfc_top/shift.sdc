set period 10000

create_clock -name clk -period $period [get_ports clk]
create_clock -name hclk -period $period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# every flop shifts, and the resets come from the pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival hclk]

# every port has the scan budget of 2 ns outside; chain 3 of the top's own is the hclk chain
set hclk_in [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata* hresetn scan_in[3]}]
set hclk_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp scan_out[3]}]
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < 28} {incr bit} {
  if {$bit == 3} { continue }
  lappend clk_scan_in [get_ports "scan_in\[$bit\]"]
  lappend clk_scan_out [get_ports "scan_out\[$bit\]"]
}
set clk_in [get_ports {core*_req_valid core*_req_data* axi_arready axi_rdata* axi_rid* axi_rresp* axi_rlast axi_rvalid scan_en test_mode rst_n}]
set clk_in [concat $clk_in $clk_scan_in]
set clk_out [get_ports {core*_req_ready core*_rsp_valid core*_rsp_data* axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_arvalid axi_rready}]
set clk_out [concat $clk_out $clk_scan_out]
set_input_delay -max 2000 {*}$core_clock $clk_in
set_input_delay -min 0 {*}$core_clock $clk_in
set_output_delay -max 2000 {*}$core_clock $clk_out
set_output_delay -min 0 {*}$core_clock $clk_out
set_input_delay -max 2000 {*}$bus_clock $hclk_in
set_input_delay -min 0 {*}$bus_clock $hclk_in
set_output_delay -max 2000 {*}$bus_clock $hclk_out
set_output_delay -min 0 {*}$bus_clock $hclk_out

# the clocks meet only in the handshakes of the register set, through two-flop
# synchronizers, with the data held until the acknowledge returns
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
