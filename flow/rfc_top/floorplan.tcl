source [file join [file dirname [info script]] .. common.tcl]

foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
read_verilog $build/synth.v
link_design $level
read_sdc $::env(SDC)
set db [ord::get_db]
set block [ord::get_db_block]

# the blocks, found by their masters
set crossbar ""
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rfc_xbar { set crossbar $inst }
    rfc_bank { lappend banks [$inst getName] }
  }
}
set banks [lsort -dictionary $banks]
if {$crossbar eq "" || [llength $banks] != 4} { error "expected the crossbar and four banks" }
set crossbar_master [$crossbar getMaster]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set crossbar_width [microns [$crossbar_master getWidth]]
set crossbar_height [microns [$crossbar_master getHeight]]
set bank_width [microns [$bank_master getWidth]]
puts "crossbar $crossbar_width x $crossbar_height um, bank $bank_width um wide"

# the crossbar takes the groups of u_bank0 and u_bank3 at the west ends of its north and south
# edges, so those banks stand west of the others, just east of that window: the channel from the
# die's west edge to them carries their wires and stays within the limit
set window_east 0.0
foreach mterm [$crossbar_master getMTerms] {
  if {![regexp {^bank[03]_} [$mterm getName]]} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] { set window_east [expr {max($window_east, [microns [[$shape getBox] xMax]])}] }
  }
}
proc on_grid {value} { expr {ceil($value / $::block_grid) * $::block_grid} }

# the crossbar's end pins lie on M3 and M5 tracks, so it stands on a grid common to both pitches
set crossbar_x [expr {ceil($edge_gap / $vertical_grid) * $vertical_grid}]
set outer_x [on_grid [expr {$crossbar_x + $window_east + $pin_margin}]]
if {$outer_x > $channel_limit} { error "the channel west of u_bank0 and u_bank3 is $outer_x um wide" }

# west to east beside u_bank1 and u_bank2: crossbar, banks, the top's strip. The die is square,
# and its width is the larger of what the strip and u_bank0's clearance of the notch ask.
set bank_x [on_grid [expr {$crossbar_x + $crossbar_width + $partition_gap}]]
set east_x [on_grid [expr {$bank_x + $bank_width + $partition_gap}]]
set width [expr {max($east_x + $east_strip_least, $outer_x + $bank_width + $notch_clearance + $notch_size)}]
set bank_height [microns [$bank_master getHeight]]
set column_height [expr {3 * $bank_pitch + $bank_height}]
set height [expr {2 * $edge_gap + $column_height}]
set side [on_grid [expr {max($width, $height)}]]
puts [format "die %.3f um square, east strip %.2f um wide beside u_bank1 and u_bank2, %.3f um from u_bank0 to the notch" \
  $side [expr {$side - $east_x}] [expr {$side - $notch_size - $outer_x - $bank_width}]]
puts [format "u_bank0 and u_bank3 at x %.3f um, u_bank1 and u_bank2 at x %.3f um" $outer_x $bank_x]
if {$side - $east_x < $east_strip_least} { error "the east strip is under $east_strip_least um" }

# the column stands near the middle of the die's height, so that the core window faces the middle
# of the west edge. It starts on a whole number of M6 strap pitches, so that the top's straps run in
# step with the partitions' own and stay clear of their edge pins.
set strap_pitch [dict get $strap_m6 pitch]
set column_y [expr {round(($side - $column_height) / 2 / $strap_pitch) * $strap_pitch}]
set crossbar_y [expr {$column_y + $bank_pitch}]
if {$crossbar_y + $crossbar_height > $column_y + 3 * $bank_pitch} { error "the crossbar reaches u_bank0" }
puts [format "column from y %.3f to %.3f um, crossbar from %.3f to %.3f um" $column_y [expr {$column_y + $column_height}] \
  $crossbar_y [expr {$crossbar_y + $crossbar_height}]]

initialize_floorplan -die_area [list 0 0 $side $side] -core_area [list 0 0 $side $side] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# blocks upright, bank 0 northmost, each bank facing its pins on the crossbar
place_macro -macro_name [$crossbar getName] -location [list $crossbar_x $crossbar_y] -orientation R0 -exact
set bank_xs {}
foreach name $banks {
  regexp {([0-9]+)$} $name -> index
  set y [expr {$column_y + (3 - $index) * $bank_pitch}]
  set x [expr {$index in {0 3} ? $outer_x : $bank_x}]
  dict set bank_xs $index $x
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# the notch: no rows, no cells and no routing under M8
set notch_x [expr {$side - $notch_size}]
set notch_y [expr {$side - $notch_size}]
set unit [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($notch_y * $unit)} continue
  set site_width_dbu [[$row getSite] getWidth]
  set sites [expr {(round($notch_x * $unit) - [$box xMin]) / $site_width_dbu}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set row_site [$row getSite]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width_dbu
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($notch_x * $unit)}] [expr {round($notch_y * $unit)}] [expr {round($side * $unit)}] [expr {round($side * $unit)}]
}
create_blockage -region [list $notch_x $notch_y $side $side]

# taps, with no rows under the blocks or in the narrow gaps beside them. Rows stay in the
# channels between banks for the repeaters of the nets from the east strip to the crossbar, and in
# the channels west of u_bank0 and u_bank3 for the repeaters of those banks' crossbar groups.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $block_halo -halo_width_y $channel_halo -row_min_width $channel_row_width

# the rows in the channels between banks are kept for the repeaters and buffers of the nets that
# cross to the crossbar: global placement leaves them empty, repair may fill them
for {set index 0} {$index < 3} {incr index} {
  set low [expr {$column_y + $index * $bank_pitch + $bank_height}]
  set high [expr {$column_y + ($index + 1) * $bank_pitch}]
  set west [expr {min([dict get $bank_xs [expr {3 - $index}]], [dict get $bank_xs [expr {2 - $index}]])}]
  set east [expr {max([dict get $bank_xs [expr {3 - $index}]], [dict get $bank_xs [expr {2 - $index}]]) + $bank_width}]
  create_blockage -region [list $west $low $east $high] -soft
}

# core ports face the crossbar's, on the same tracks
foreach bterm [$crossbar_master getMTerms] {
  set name [$bterm getName]
  if {![string match core* $name]} continue
  set box [[lindex [[lindex [$bterm getMPins] 0] getGeometry] 0] getBox]
  set layer [[[lindex [[lindex [$bterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  set y [expr {$crossbar_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
}

# east edge under the notch. The clock, the core reset and the reset bypass enter at the middle
# channel, whose far end holds the crossbar's clock and reset pins, so that the synchronizer
# and the port gates sit at its mouth. AHB and the AXI read data lie to the south beside the
# fill engine, the AXI address and test to the north. A chain's scan ports lie on the side of
# the middle channel where the partition's own scan pin is.
proc east_group {names} {
  set ports {}
  foreach name $names { lappend ports {*}[port_bits $name] }
  return $ports
}
set channel_low [expr {$column_y + $bank_pitch + [microns [$bank_master getHeight]]}]
set channel_high [expr {$column_y + 2 * $bank_pitch}]
set scan_sides {south {} north {}}
foreach port [east_group {scan_in* scan_out*}] {
  set side north
  set net [[$block findBTerm $port] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [microns [[$iterm getBBox] yCenter]] < $channel_low} { set side south }
    }
  }
  dict lappend scan_sides $side $port
}
place_edge_pins [concat [east_group {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*
                                     ahb_hreadyout ahb_hrdata* ahb_hresp hclk hresetn
                                     axi_rvalid axi_rlast axi_rid* axi_rresp* axi_rdata* axi_rready}] \
                        [dict get $scan_sides south]] \
  east $pin_margin [expr {$channel_low - $pin_margin}]
place_edge_pins [east_group {clk rst_n test_mode}] east $channel_low $channel_high
place_edge_pins [concat [east_group {axi_arready axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst*
                                     axi_arcache* axi_arprot* scan_en}] [dict get $scan_sides north]] \
  east [expr {$channel_high + $pin_margin}] [expr {$notch_y - $pin_margin}]

# nets without a cell of the top's own whose ends lie across a gap, between facing partition
# pins or from a core port to the crossbar's pin under it, are straight wires. A repair buffer
# on one of them would sit in a channel far from both ends, so repair must leave them alone.
# The nets to u_bank0 and u_bank3 run about 100 um through their channels and take repeaters
# in the channels' rows.
set straight 0
foreach net [$block getNets] {
  if {![$net getITermCount]} continue
  set own 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} { set own 1; break }
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {$own} continue
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span <= 2 * $partition_gap + 1.0} {
    $net setDoNotTouch 1
    incr straight
  }
}
puts "$straight nets kept as straight wires"

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports left without a pin: $unplaced" }

save_stage floorplan
