source [file join [file dirname [info script]] .. common.tcl]
load_stage pdn

set_routing_layers -signal M2-$top_layer
set_dont_use $::env(REPAIR_DONT_USE)
set block [ord::get_db_block]

# placement regions by data flow. The arms of u_bank0 and u_bank3 hold their response queues and
# arbiters with the lookup registers across the north and south ends. Between them the hub, at the
# core window on the west, holds the core ports and the response arbiters with the core response
# registers, and the arms of u_bank1 and u_bank2 stand east of it, each opposite its bank.
set bands {arm3 hub arm2 arm1 arm0}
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

# region sizes in proportion to the area that each holds, on row boundaries: the end arms take
# the full width, and the hub and the two middle arms share the rows between them
set area {}
foreach band $bands { dict set area $band 0.0 }
dict for {inst band} $band_of { dict set area $band [expr {[dict get $area $band] + [master_area [$inst getMaster]]}] }
set total [tcl::mathop::+ {*}[dict values $area]]
set core [$block getCoreArea]
set rows [expr {[$core dy] / round($row_height * [$block getDbUnitsPerMicron])}]
set row_dbu [expr {[$core dy] / $rows}]
set south [expr {[$core yMin] + round($rows * [dict get $area arm3] / $total) * $row_dbu}]
set north [expr {[$core yMax] - round($rows * [dict get $area arm0] / $total) * $row_dbu}]
set middle_area [expr {[dict get $area hub] + [dict get $area arm1] + [dict get $area arm2]}]
set site_dbu [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set hub_east [expr {[$core xMin] + round([$core dx] * [dict get $area hub] / $middle_area / $site_dbu) * $site_dbu}]
set arm_rows [expr {($north - $south) / $row_dbu}]
set split [expr {$south + round($arm_rows * [dict get $area arm2] / ([dict get $area arm1] + [dict get $area arm2])) * $row_dbu}]
set boxes [dict create \
  arm3 [list [$core xMin] [$core yMin] [$core xMax] $south] \
  hub [list [$core xMin] $south $hub_east $north] \
  arm2 [list $hub_east $south [$core xMax] $split] \
  arm1 [list $hub_east $split [$core xMax] $north] \
  arm0 [list [$core xMin] $north [$core xMax] [$core yMax]]]
foreach band $bands {
  lassign [dict get $boxes $band] x_low y_low x_high y_high
  set region [odb::dbRegion_create $block $band]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  dict set groups $band [odb::dbGroup_create $region $band]
  puts [format "%s: %.0f um2, x %.2f to %.2f, y %.2f to %.2f um" $band [dict get $area $band] \
    [microns $x_low] [microns $x_high] [microns $y_low] [microns $y_high]]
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
