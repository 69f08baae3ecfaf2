source [file join [file dirname [info script]] .. flow common.tcl]
set stage groute
if {[info exists ::env(VIEW_STAGE)]} { set stage $::env(VIEW_STAGE) }
read_db $build/$stage.odb
source $::env(RC_FILE)

# the views come from the constraints without the ports' driving cells, which the parent gives
# again, and from the global routes' wires in place of extracted ones
set source [open $::env(SDC)]
set text [read $source]
close $source
set filtered [open $build/views_placed.sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $filtered $line }
}
close $filtered
set ::clock_tree_built 1
read_sdc $build/views_placed.sdc
estimate_parasitics -global_routing

set corner $::env(VIEW_CORNER)
file mkdir $build/views
write_timing_model -library_name ${level}_$corner $build/views/${level}_$corner.lib
if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $build/views/$level.lef }
