source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/corners.tcl
load_stage detail
route_settings

source $flow_dir/$level/partition_clocks.tcl
estimate_parasitics -placement

# the partitions' clock pins are sinks whose own trees are in their views (max and min clock tree
# path), and the tree builder balances them against the top's registers with those delays. The
# estimates differ from the extracted wires by up to 30 ps either way, so each partition's branch
# ends in a reserve of trim buffers, which the route stage takes out or adds to.
add_clock_trim_reserve
clock_tree_synthesis -max_skew $clock_skew
detailed_placement
check_placement -verbose

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

report_partition_clocks cts
report_clock_skew > $build/reports/cts.skew
report_stage cts
report_corners cts
save_stage cts
