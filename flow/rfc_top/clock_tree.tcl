source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/corners.tcl
load_stage detail
route_settings

source $flow_dir/$level/partition_clocks.tcl

# a port must meet a buffer, not logic: an input that reaches a gate and an output that a gate
# drives get a buffer of their own, kept from the repairs. The core ports have theirs in the
# floorplan's port column. A port wired straight to a partition's pin gets one too, since the
# partition is timed by its view, which shows no buffer behind the pin. Ports wired straight to
# registers or inverters stay as they are; the scan enable, held by case analysis, is buffered
# after the tree with its case lifted.
set block [ord::get_db_block]
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk scan_en}} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
    if {![regexp {^(SDF|DFF|BUF|INV)} [$master getName]]} { set logic 1 }
  }
  if {$logic} { lappend buffered [$net getName] }
}
foreach name $buffered {
  set buffer [insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
}
puts "port buffers: [llength $buffered]"
detailed_placement
estimate_parasitics -placement

# the partitions' clock pins are sinks whose own trees are in their views (max and min clock tree
# path), and the tree builder balances them against the top's registers with those delays. The
# estimates differ from the extracted wires by up to 30 ps either way, so each partition's branch
# ends in a reserve of trim buffers, which the route stage takes out or adds to.
add_clock_trim_reserve
build_clock_tree $clock_skew
detailed_placement
check_placement -verbose
source $flow_dir/scan_reorder.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

report_partition_clocks cts
report_clock_skew > $build/reports/cts.skew
report_stage cts
report_corners cts
save_stage cts
