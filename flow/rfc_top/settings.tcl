set top_layer M7
set pin_layers {M4 M6}

# the die follows from the partitions' placed views; the top's own utilization is an outcome
set utilization {}

# channels between partitions, and from the die's west edge to u_bank0 and u_bank3, are plain
set channel_limit 12.0

# the rows in the channels west of u_bank0 and u_bank3 are about 11 um long and must be kept
set channel_row_width 10.0

# the east strip holds the top's own logic, 3,715 um2 at global route, at 50% along the die's
# height; beside u_bank0 and u_bank3, which stand further west, it is wider
set east_strip_least 20.0

# u_bank0's fill group pins face the notch over the bank's upper 38 um (165 pins), and reach the
# east strip only through the gap between the bank and the notch, which must hold their wires
set notch_clearance 8.0

# the crossbar stands at least two grid steps off the west edge, so that each core port reaches its
# pin on the crossbar by a wire of its own, which extraction then sees. Its x keeps to a grid common
# to the M3 (0.036 um) and M5 (0.048 um) tracks, because its end pins lie on both.
set edge_gap 0.384
set vertical_grid 0.144
set block_halo 1.0

# rows in the channels between banks keep clear of the banks, so that the stacks from their rails to
# M7 keep their spacing to the banks' closed M5 and M6
set channel_halo 0.15

# supply above the partitions, with M7 on their M6 pins and the bumps on M9
set strap_m7 {width 0.544 pitch 10.368 centre_pitch 1.6 centre_pairs 5}
set strap_m8 {width 2.0 pitch 6.0 offset 1.0}
set strap_m9 {width 2.0 pitch 21.6 offset 2.0}
set bump_pitch 43.2
set bump_pad 16.0

# chains by clock port
set scan_chains {clk {0 1 2} hclk {3}}

# each scene times the partitions by the view of its own corner: the slow views join the slow
# libraries, which common.tcl reads, and the fast views the fast ones, which corners.tcl reads
if {[info exists ::env(BLOCK_LIBS)]} {
  set ::env(LIB_SLOW) [concat $::env(LIB_SLOW) $::env(BLOCK_LIBS)]
  unset ::env(BLOCK_LIBS)
}
if {[info exists ::env(BLOCK_LIBS_FAST)]} {
  set ::env(LIB_FAST) [concat $::env(LIB_FAST) $::env(BLOCK_LIBS_FAST)]
}

# the top's repairs may take super-low threshold cells too, since its own logic is a small share of
# its cells and far under the cap; the long wires to the crossbar and the address multiplier need them
set ::env(REPAIR_DONT_USE) [lsearch -all -inline -not -exact $::env(REPAIR_DONT_USE) *_ASAP7_75t_SL]
