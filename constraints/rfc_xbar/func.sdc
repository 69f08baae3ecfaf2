set period 938

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shifting is off in functional mode
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget [expr {0.70 * $period}]
set output_budget [expr {0.75 * $period}]

# core ports: the cluster's 375 ps outside and 25 ps of top wire at the west edge
set core_budget 400
set core_in [get_ports {core*_req_valid core*_req_data*}]
set core_out [get_ports {core*_req_ready core*_rsp_valid core*_rsp_data*}]
set_input_delay -max $core_budget {*}$outside $core_in

# the core inputs come from the top's column of port buffers, one buffer a port with no room for
# more, so their hold can come only from inside the crossbar; 20 ps more is kept here because the
# top and flat timing read about 10 ps less hold at these pins than this level does
set_input_delay -min -20 {*}$outside $core_in
set_output_delay -max $core_budget {*}$outside $core_out

# the core outputs launch from gated registers up to 25 ps before this level's mean arrival, and
# flat timing takes their hold against a register of another level, so they keep 15 ps more
set_output_delay -min -15 {*}$outside $core_out

# bank groups
set bank_in [get_ports {bank*_lookup_credit bank*_rsp_valid bank*_rsp_core* bank*_rsp_data*}]
set bank_out [get_ports {bank*_lookup_valid bank*_lookup_core* bank*_lookup_tag* bank*_lookup_ref* bank*_lookup_x* bank*_lookup_y* bank*_rsp_credit}]
set_input_delay -max $input_budget {*}$outside $bank_in
set_input_delay -min 0 {*}$outside $bank_in
set_output_delay -max $output_budget {*}$outside $bank_out
set_output_delay -min 0 {*}$outside $bank_out

# register set from the top
set settings_in [get_ports {ports_open pic_width* pic_height*}]
set_input_delay -max $input_budget {*}$outside $settings_in
set_input_delay -min 0 {*}$outside $settings_in

# the synchronizer's output crosses the die from the east strip and gates two core
# outputs without a register; it releases on clk, so it is timed as a clocked input
set reset_budget [expr {0.35 * $period}]
set_input_delay -max $reset_budget {*}$outside [get_ports rst_sync_n]
set_input_delay -min 0 {*}$outside [get_ports rst_sync_n]

# reset and scan
set control_in [get_ports {rst_n scan_in*}]
set_input_delay -max $input_budget {*}$outside $control_in
set_input_delay -min 0 {*}$outside $control_in
set_output_delay -max $output_budget {*}$outside [get_ports scan_out*]
set_output_delay -min 0 {*}$outside [get_ports scan_out*]
