set top_layer M7
set pin_layers {M4 M6}

# the die follows from the partitions' placed views; the top's own utilization is an outcome
set utilization {}

# the crossbar abuts the west edge, so that the core ports meet its pins at the die's edge
set edge_gap 0.0
set block_halo 1.0

# rows in the channels between banks start a little clear of the banks' own rails
set channel_halo 0.1

# supply above the partitions, with M7 on their M6 pins and the bumps on M9
set strap_m7 {width 0.544 pitch 10.368 offset 1.0}
set strap_m8 {width 1.6 pitch 21.6 offset 2.0}
set strap_m9 {width 1.6 pitch 21.6 offset 2.0}
set bump_pitch 43.2
set bump_pad 16.0

# chains by clock port
set scan_chains {clk {0 1 2} hclk {3}}
