# placement adds buffers and sizes: 3,928 um2 of scan netlist became 4,191 um2 placed in the first runs
set placement_growth 0.07
set utilization 0.52

# the strip is as wide as the wires across the hub's middle need, which is wider than the
# utilization asks: about 1,400 nets cross it on M3 and M5, 47 vertical tracks per um less the
# straps, and the router's reserve and the hub's own wiring leave 72% of them to these nets
set cut_nets 1400
set vertical_tracks 47.0
set cut_share 0.72
set top_layer M6
set pin_layers {M4 M6}

# core ports in a window at the middle of the west edge, core 0 northmost
set core_window 100.0

# chains by clock port
set scan_chains {clk {0 1 2 3 4 5 6 7}}
