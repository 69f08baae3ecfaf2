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
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef

  # the bloat carries the rails' overhang of 0.023 um past the north and south edges onto every
  # layer, which covers the approach to pins on those edges, so M3 to M6 are cut back to the
  # outline. The rails themselves stay closed on M1 and M2.
  set die [[ord::get_db_block] getDieArea]
  set width [microns [$die xMax]]
  set height [microns [$die yMax]]
  set channel [open $build/views/$level.lef]
  set lines [split [read $channel] \n]
  close $channel
  set clipped {}
  set obstruction 0
  set layer ""
  foreach line $lines {
    if {[string trim $line] eq "OBS"} { set obstruction 1 }
    if {$obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {}
    if {$obstruction && $layer in {M3 M4 M5 M6} && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]} {
      set line [format "%sRECT  %s %s %s %s ;" $indent [expr {max($x1, 0)}] [expr {max($y1, 0)}] \
        [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
    }
    lappend clipped $line
  }
  set channel [open $build/views/$level.lef w]
  puts -nonewline $channel [join $clipped \n]
  close $channel
}
