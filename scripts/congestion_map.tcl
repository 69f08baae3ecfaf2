foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um

# the same layers and reserve as the flow's global route
set_routing_layers -signal M2-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.15
global_route -allow_congestion -verbose -congestion_report_file $::env(PICTURE).rpt

# usage over capacity of each gcell; the map is filled only where the viewer runs
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(PICTURE).csv
gui::hide
