source [file join [file dirname [info script]] .. common.tcl]
load_stage pdn

set_routing_layers -signal M2-$top_layer
set_dont_use $::env(REPAIR_DONT_USE)
set block [ord::get_db_block]

# placement bands from the south. Each bank's arm holds its response queue and its arbiter
# with the lookup register, and the hub at the core window holds the core ports and the
# response arbiters with the core response registers.
set bands {arm3 arm2 hub arm1 arm0}
set owners {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend owners u_rsp_queue${bank}.* arm$bank u_bank_arbiter${bank}.* arm$bank
}
lappend owners u_core_port* hub u_rsp_arbiter* hub

# registers and clock gates go to the band of their unit by name, and the logic between them
# to the band that most of its neighbours share, over nets of a few pins only
set band_of {}
set free {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  set name [$inst getName]
  set band ""
  foreach {pattern owner} $owners {
    if {[string match $pattern $name]} { set band $owner; break }
  }
  if {$band ne ""} { dict set band_of $inst $band } else { lappend free $inst }
}
for {set pass 0} {$pass < 30 && [llength $free]} {incr pass} {
  set found {}
  set left {}
  foreach inst $free {
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $band_of $neighbour]} { dict incr votes [dict get $band_of $neighbour] }
      }
    }
    if {[dict size $votes]} {
      dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    } else {
      lappend left $inst
    }
  }
  set band_of [dict merge $band_of $found]
  set free $left
}
foreach inst $free { dict set band_of $inst hub }

# band heights in proportion to the area that each holds, on row boundaries
set area {}
foreach band $bands { dict set area $band 0.0 }
dict for {inst band} $band_of { dict set area $band [expr {[dict get $area $band] + [master_area [$inst getMaster]]}] }
set total [tcl::mathop::+ {*}[dict values $area]]
set core [$block getCoreArea]
set rows [expr {[$core dy] / round($row_height * [$block getDbUnitsPerMicron])}]
set row_dbu [expr {[$core dy] / $rows}]
set low [$core yMin]
set used 0.0
foreach band $bands {
  set used [expr {$used + [dict get $area $band]}]
  set high [expr {$band eq [lindex $bands end] ? [$core yMax] : [$core yMin] + round($rows * $used / $total) * $row_dbu}]
  set region [odb::dbRegion_create $block $band]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] $low [$core xMax] $high
  dict set groups $band [odb::dbGroup_create $region $band]
  puts [format "%s: %.0f um2, %.2f to %.2f um" $band [dict get $area $band] [microns $low] [microns $high]]
  set low $high
}
dict for {inst band} $band_of { [dict get $groups $band] addInst $inst }

# density a little above the share of the free rows that the cells fill
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set density [expr {min(0.9, $total / $row_area + $density_margin)}]
puts [format "cells fill %.1f%% of the rows; placement density %.2f" [expr {100 * $total / $row_area}] $density]

# the bands leave no room for the buffers that a timing-driven placement adds, so the first
# placement keeps to the bands without timing, and the second goes on from it free of them
global_placement -routability_driven -density $density
foreach region [$block getRegions] {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}
global_placement -incremental -timing_driven -routability_driven -density $density
save_stage place
