set period 10000

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# every flop shifts
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget [expr {0.70 * $period}]
set output_budget [expr {0.75 * $period}]

# crossbar group
set crossbar_in [get_ports {lookup_valid lookup_core* lookup_tag* lookup_ref* lookup_x* lookup_y* rsp_credit}]
set crossbar_out [get_ports {lookup_credit rsp_valid rsp_core* rsp_data*}]
set_input_delay -max $input_budget {*}$outside $crossbar_in
set_input_delay -min 0 {*}$outside $crossbar_in
set_output_delay -max $output_budget {*}$outside $crossbar_out
set_output_delay -min 0 {*}$outside $crossbar_out

# fill group
set fill_in [get_ports {fill_valid fill_entry* fill_error fill_data* flush_valid flush_mask* quota*}]
set fill_out [get_ports {miss_valid miss_entry* miss_ref* miss_x* miss_y* fill_credit flush_done occupancy*}]
set_input_delay -max $input_budget {*}$outside $fill_in
set_input_delay -min 0 {*}$outside $fill_in
set_output_delay -max $output_budget {*}$outside $fill_out
set_output_delay -min 0 {*}$outside $fill_out

# reset and scan
set control_in [get_ports {rst_n scan_in*}]
set_input_delay -max $input_budget {*}$outside $control_in
set_input_delay -min 0 {*}$outside $control_in
set_output_delay -max $output_budget {*}$outside [get_ports scan_out*]
set_output_delay -min 0 {*}$outside [get_ports scan_out*]
