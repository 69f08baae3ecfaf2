# flat timing takes its port reference from the register nearest the mean arrival of all three
# levels, a partition register that shares only the root of the clock tree with the top's own
# registers. Against the flow's own reference at FF it reads about 7 ps less hold at the reset
# synchronizer's removal checks in shift mode, up to 14.5 ps less at the clk outputs and 4.4 ps
# less at the AXI read data inputs, so the ECO meets those ends with 10, 15 and 5 ps more
set_mode shift
set_clock_uncertainty -hold 18 [get_pins {u_reset_sync.stage1$_DFF_PN0_/CLK u_reset_sync.stage2$_DFF_PN0_/CLK}]

# the extra budgets count from the register that the mode's constraints chose, at which the
# capture side of a port's hold path ends
foreach mode {func shift} {
  set_mode $mode
  with_output_to_variable text {
    report_checks -path_delay min -to [get_ports axi_arvalid] -format full_clock_expanded
  }
  set required [string range $text [string first "data arrival time" $text] end]
  set reference [lindex [regexp -all -inline {(\S+/CLK) \(} $required] end]
  if {$reference eq ""} { error "eco hook: no reference register for the ports in $mode" }
  puts "eco hook: ports in $mode count from $reference"
  set_output_delay -min -15 -add_delay -clock clk -reference_pin [get_pins $reference] \
    [get_ports {core*_req_ready core*_rsp_valid core*_rsp_data* axi_ar* axi_rready}]
  set_input_delay -min -5 -add_delay -clock clk -reference_pin [get_pins $reference] [get_ports axi_rdata*]
}
set_mode func
