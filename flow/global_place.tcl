source [file join [file dirname [info script]] common.tcl]
load_stage pdn

set_routing_layers -signal M2-$top_layer
set_dont_use $::env(REPAIR_DONT_USE)

# density a little above the share of the free rows that the cells fill
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}] }
}
set density [expr {min(0.9, $cell_area / $row_area + $density_margin)}]
puts [format "cells fill %.1f%% of the rows; placement density %.2f" [expr {100 * $cell_area / $row_area}] $density]

global_placement -timing_driven -routability_driven -density $density
save_stage place
