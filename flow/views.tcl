source [file join [file dirname [info script]] common.tcl]
read_db $build/final.odb
source $::env(RC_FILE)

# the views come from the constraints without the ports' driving cells, which the parent
# gives again; kept, they would count twice in every arc
set source [open $::env(SDC)]
set text [read $source]
close $source
set filtered [open $build/views.sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $filtered $line }
}
close $filtered
set ::clock_tree_built 1
read_sdc $build/views.sdc
read_spef $build/final.spef

# one corner a session, so that no corner's delays leak into another's view
set corner $::env(VIEW_CORNER)
file mkdir $build/views
write_timing_model -library_name ${level}_$corner $build/views/${level}_$corner.lib

# the top may cross a partition on M7 only, so M1 to M6 are closed over the whole outline
if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $build/views/$level.lef }
