source $flow_dir/$level/partition_clocks.tcl
report_partition_clocks final
