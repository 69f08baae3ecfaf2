source [file join [file dirname [info script]] .. common.tcl]

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_verilog $build/synth.v
link_design $level
read_sdc $::env(SDC)

# area to place, with every flop at its scan twin's size and the growth in placement
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [$db findMaster $twin] }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set cell_area [expr {$cell_area * (1 + $placement_growth)}]

# core width for the utilization, taps included
set height [expr {$core_rows * $row_height}]
set tap_area [master_area [$db findMaster $tap_cell]]
set width [expr {($cell_area + $macro_area) / ($utilization * $height)}]
set taps [expr {$core_rows * (ceil($width / $tap_distance) + 1)}]
set width [expr {($cell_area + $macro_area + $taps * $tap_area) / ($utilization * $height)}]
set width [expr {ceil($width / $site_width) * $site_width}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros: the tag SRAM, then data macros 2w and 2w+1 of way w
set tag {}
set data {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend tag [$inst getName] }
    fakeram_256x128 { lappend data [$inst getName] }
  }
}
if {[llength $tag] != 1 || [llength $data] != 8} { error "expected one tag and eight data macros, found [llength $tag] and [llength $data]" }
set data [lsort -dictionary $data]
set macro_width [microns [[[[ord::get_db_block] findInst [lindex $data 0]] getMaster] getWidth]]
set tag_width [microns [[[[ord::get_db_block] findInst $tag] getMaster] getWidth]]

# west to east: decision logic, tag SRAM, four pairs with select rows between them, fill buffer;
# macros stand on a 0.432 um grid, common to the sites and the M5 tracks
set grid 0.432
set pair_gap [expr {$least_row_width + 2 * $macro_halo + $grid}]
set pair_width [expr {2 * $macro_width + $pair_channel}]
set west_end [expr {$width - $east_end - 4 * $pair_width - 3 * $pair_gap - $tag_width}]
set west_end [expr {floor($west_end / $grid) * $grid}]
if {$west_end < $least_row_width} { error "no room for the west end: $west_end um" }
puts [format "west end %.2f um, east end %.2f um" $west_end [expr {$width - $west_end - $tag_width - 4 * $pair_width - 3 * $pair_gap}]]

# pins of the tag SRAM face the decision logic
place_macro -macro_name $tag -location [list $west_end 0] -orientation R0 -exact

# each pair faces its channel: the even macro mirrored, its pins to the east
set x [expr {$west_end + $tag_width}]
for {set way 0} {$way < 4} {incr way} {
  set x [expr {ceil($x / $grid) * $grid}]
  place_macro -macro_name [lindex $data [expr {2 * $way}]] -location [list $x 0] -orientation MY -exact
  set x [expr {ceil(($x + $macro_width + $pair_channel) / $grid) * $grid}]
  place_macro -macro_name [lindex $data [expr {2 * $way + 1}]] -location [list $x 0] -orientation R0 -exact
  set x [expr {$x + $macro_width + $pair_gap}]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# taps, with the rows in channels and slivers removed
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $least_row_width

# crossbar group on the west edge, fill group on the east edge
place_edge_pins [crossbar_group ""] west $pin_margin [expr {$pin_margin + $group_window}]

set fill_pins [concat [port_bits fill_valid] [port_bits fill_entry*] [port_bits fill_error] [port_bits fill_data*] \
  [port_bits fill_credit] [port_bits miss_valid] [port_bits miss_entry*] [port_bits miss_ref*] [port_bits miss_x*] \
  [port_bits miss_y*] [port_bits flush_valid] [port_bits flush_mask*] [port_bits flush_done] [port_bits quota*] \
  [port_bits occupancy*] [port_bits clk] [port_bits rst_n] [port_bits scan_en] [port_bits scan_in*] [port_bits scan_out*]]
place_edge_pins $fill_pins east $pin_margin [expr {$height - $pin_margin}]

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports left without a pin: $unplaced" }

save_stage floorplan
