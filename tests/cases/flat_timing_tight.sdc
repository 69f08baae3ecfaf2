# margins that no path across the levels can meet, so that the flat timing check must
# fail at the bank ports in every context
set_clock_uncertainty -setup 700 [get_clocks clk]
set_clock_uncertainty -hold 300 [get_clocks clk]
