source [file join [file dirname [info script]] .. common.tcl]

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_verilog $build/synth.v
link_design $level
read_sdc $::env(SDC)

# area to place, with every flop at its scan twin's size and the growth in placement
set db [ord::get_db]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [$db findMaster $twin] }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set cell_area [expr {$cell_area * (1 + $placement_growth)}]

# as tall as the column of banks, as wide as the utilization asks, taps included
set bank_height [expr {$bank_rows * $row_height}]
set rows [expr {int(ceil((3 * $bank_pitch + $bank_height) / $row_height))}]
set height [expr {$rows * $row_height}]
set tap_area [master_area [$db findMaster $tap_cell]]
set width [expr {$cell_area / ($utilization * $height)}]
set taps [expr {$rows * (ceil($width / $tap_distance) + 1)}]
set width [expr {($cell_area + $taps * $tap_area) / ($utilization * $height)}]
set cut_width [expr {$cut_nets / ($vertical_tracks * $cut_share)}]
puts [format "width %.2f um for the utilization, %.2f um for the wires across the middle" $width $cut_width]
set width [expr {max($width, $cut_width)}]
set width [expr {ceil($width / $site_width) * $site_width}]
puts [format "cells %.1f um2, core %.2f x %.2f um" $cell_area $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance

# core ports: core 3 lowest, so that core 0 is northmost, one pin every two tracks
set core_pins {}
foreach core {3 2 1 0} {
  foreach name {req_valid req_ready req_data* rsp_valid rsp_data*} {
    lappend core_pins {*}[port_bits core${core}_$name]
  }
}
set middle [expr {$height / 2}]
place_edge_pins $core_pins west [expr {$middle - $core_window / 2}] [expr {$middle + $core_window / 2}] 2 2

# bank b faces the crossbar with its crossbar group, on the same tracks, bank 0 northmost
for {set bank 0} {$bank < 4} {incr bank} {
  set base [expr {(3 - $bank) * $bank_pitch}]
  place_edge_pins [crossbar_group bank${bank}_] east [expr {$base + $pin_margin}] [expr {$base + $bank_height - $pin_margin}]
}

# the rest comes from the top's east strip along the channels between banks: clock,
# resets and the register set through the middle one, each chain's pins through the
# one nearest its band
set channels {}
for {set gap 0} {$gap < 3} {incr gap} {
  set low [expr {$gap * $bank_pitch + $bank_height + 0.1}]
  lappend channels [list $low [expr {($gap + 1) * $bank_pitch - 0.1}]]
}
set through [dict create 0 {} 1 {} 2 {}]
dict set through 1 [concat [port_bits clk] [port_bits rst_n] [port_bits rst_sync_n] [port_bits ports_open] \
  [port_bits pic_width*] [port_bits pic_height*] [port_bits scan_en]]
set chains [llength [dict get $scan_chains clk]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [expr {($chain + 0.5) * $height / $chains}]
  set nearest 0
  foreach gap {1 2} {
    set centre [expr {[lindex $channels $gap 0] + 1}]
    if {abs($centre - $band) < abs([lindex $channels $nearest 0] + 1 - $band)} { set nearest $gap }
  }
  dict lappend through $nearest "scan_in\[$chain\]" "scan_out\[$chain\]"
}
dict for {gap ports} $through {
  lassign [lindex $channels $gap] low high
  if {[llength $ports]} { place_edge_pins $ports east $low $high 2 2 }
}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports left without a pin: $unplaced" }

save_stage floorplan
