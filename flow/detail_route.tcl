source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/modes.tcl
set ::clock_tree_built 1
load_stage groute
route_settings

set routing [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
detailed_route {*}$routing -output_drc $build/reports/route_drc.rpt -verbose 1

# both modes over the extracted wires, so that the port delays count from the register nearest
# the mean on them
set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_for_timing {*}$extraction
read_both_modes

# work of the level's own on the routed wires, before timing repair
set hook $flow_dir/$level/route_hook.tcl
if {[file exists $hook]} { source $hook }

# timing on extracted wires in both modes; each round is routed again
repair_on_routed_wires $routed_margin $routed_margin $extraction $routing

# the route must end clean
set markers [route_markers $build/reports/route_check.rpt]
puts "router markers: $markers"
if {$markers} { error "$markers router markers left, see $build/reports/route_check.rpt" }
if {[check_open_wires]} { error "the wiring has opens or dead ends" }

save_stage route
