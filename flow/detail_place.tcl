source [file join [file dirname [info script]] common.tcl]
load_stage stitch

set_routing_layers -signal M2-$top_layer
set_dont_use $::env(REPAIR_DONT_USE)

# the scan enable is held off, so shift paths are left to the stage after the clock tree
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
improve_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage detail
save_stage detail
write_def $build/detail.def
write_verilog -remove_cells [list $tap_cell] $build/detail.v
