# placement, the clock tree and hold repair add buffers and sizes, and utilization is judged on the
# routed layout: 3,928 um2 of scan netlist became 4,079 um2 placed and 5,035 um2 at global route,
# where about 11,000 hold buffers pad the inputs from the banks and the core ports
set placement_growth 0.28
set utilization 0.52

# the crossbar is at least as wide as the wires across the hub's middle need: about 1,400 nets
# cross it on M3 and M5, 47 vertical tracks per um less the straps, and the router's reserve and
# the hub's own wiring leave 72% of them to these nets
set cut_nets 1400
set vertical_tracks 47.0
set cut_share 0.72
set top_layer M6
set pin_layers {M4 M6}

# core ports in a window at the middle of the west edge, core 0 northmost
set core_window 100.0

# the crossbar stands beside u_bank1 and u_bank2 only. The groups of u_bank0 and u_bank3 leave by
# the north and south edges at their west ends, into the top's channels west of those banks, so
# each window is as wide as such a channel (12 um) less the crossbar's offset from the die edge
# and the clearance to the bank.
set outer_banks {0 north 3 south}
set outer_window 10.8
set chain_window 6.0

# chains by clock port
set scan_chains {clk {0 1 2 3 4 5 6 7}}
