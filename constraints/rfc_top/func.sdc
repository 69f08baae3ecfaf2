set period 938
set bus_period 2500

create_clock -name clk -period $period [get_ports clk]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# functional mode: no shifting, reset synchronizer in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# core ports
set core_in [get_ports {core*_req_valid core*_req_data*}]
set core_out [get_ports {core*_req_ready core*_rsp_valid core*_rsp_data*}]
set_input_delay -max 375 {*}$core_clock $core_in
set_input_delay -min 0 {*}$core_clock $core_in
set_output_delay -max 375 {*}$core_clock $core_out
set_output_delay -min 0 {*}$core_clock $core_out

# AXI4 read master
set axi_in [get_ports {axi_arready axi_rdata* axi_rid* axi_rresp* axi_rlast axi_rvalid}]
set axi_out [get_ports {axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_arvalid axi_rready}]
set_input_delay -max 515 {*}$core_clock $axi_in
set_input_delay -min 0 {*}$core_clock $axi_in
set_output_delay -max 515 {*}$core_clock $axi_out
set_output_delay -min 0 {*}$core_clock $axi_out

# AHB-Lite slave, with its reset, which is released on an hclk edge
set ahb_in [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata* hresetn}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay -max 1250 {*}$bus_clock $ahb_in
set_input_delay -min 0 {*}$bus_clock $ahb_in
set_output_delay -max 1250 {*}$bus_clock $ahb_out
set_output_delay -min 0 {*}$bus_clock $ahb_out

# test ports carry no functional data in this mode; the chains' pins reach the partitions'
# port registers, so they take the core ports' outside budget and the paths stay bounded.
# chain 3 of the top's own is the hclk chain
set clk_test_in [get_ports {scan_en test_mode}]
set clk_test_out {}
for {set bit 0} {$bit < 28} {incr bit} {
  if {$bit == 3} { continue }
  lappend clk_test_in [get_ports "scan_in\[$bit\]"]
  lappend clk_test_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay -max 375 {*}$core_clock $clk_test_in
set_input_delay -min 0 {*}$core_clock $clk_test_in
set_output_delay -max 375 {*}$core_clock $clk_test_out
set_output_delay -min 0 {*}$core_clock $clk_test_out
set_input_delay -max 375 {*}$bus_clock [get_ports {scan_in[3]}]
set_input_delay -min 0 {*}$bus_clock [get_ports {scan_in[3]}]
set_output_delay -max 375 {*}$bus_clock [get_ports {scan_out[3]}]
set_output_delay -min 0 {*}$bus_clock [get_ports {scan_out[3]}]

# rst_n asserts asynchronously: its paths, through the synchronizer's clear to the
# gated core and AXI handshakes, are bounded from the pin and have no hold check. The
# delay counts from the clock's source, because the bound ignores clock latency and a
# delay from the mean arrival would add the whole tree to every path
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# the clocks meet only in the handshakes of the register set, through two-flop
# synchronizers, with the data held until the acknowledge returns
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
