source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1
load_stage route
route_settings

# the technology has no antenna rules today, but a violation found is bridged and routed again
set violations [check_antennas -report_file $build/reports/antenna.rpt]
puts "antenna violations: $violations"
if {$violations} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $build/reports/antenna_drc.rpt
  set violations [check_antennas -report_file $build/reports/antenna.rpt]
  if {$violations} { error "$violations antenna violations left after repair" }
}

save_stage antenna
