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

# west to east: crossbar strip, the column of banks, the top's strip; the die is square
proc on_grid {value} { expr {ceil($value / $::block_grid) * $::block_grid} }
set bank_x [on_grid [expr {$edge_gap + $crossbar_width + $partition_gap}]]
set east_x [on_grid [expr {$bank_x + $bank_width + $partition_gap}]]
set width [expr {max($east_x + $east_strip_least, $bank_x + $bank_width + $notch_clearance + $notch_size)}]
set height [expr {2 * $edge_gap + $crossbar_height}]
set side [on_grid [expr {max($width, $height)}]]
puts [format "die %.3f um square, east strip %.2f um wide, notch %.0f um, %.3f um clear of u_bank0" $side \
  [expr {$side - $east_x}] $notch_size [expr {$side - $notch_size - $bank_x - $bank_width}]]
if {$side - $east_x < $east_strip_least} { error "the east strip is under $east_strip_least um" }

# the column stands near the middle of the die's height, so that the core window faces the middle
# of the west edge and neither band beside the column grows past a channel. It starts on a whole
# number of M6 strap pitches, so that the top's straps run in step with the partitions' own and
# stay clear of their edge pins.
set strap_pitch [dict get $strap_m6 pitch]
set column_y [expr {round(($side - $crossbar_height) / 2 / $strap_pitch) * $strap_pitch}]
puts [format "column from y %.3f to %.3f um" $column_y [expr {$column_y + $crossbar_height}]]

initialize_floorplan -die_area [list 0 0 $side $side] -core_area [list 0 0 $side $side] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# blocks upright, bank 0 northmost, each bank facing its pins on the crossbar
place_macro -macro_name [$crossbar getName] -location [list $edge_gap $column_y] -orientation R0 -exact
foreach name $banks {
  regexp {([0-9]+)$} $name -> index
  set y [expr {$column_y + (3 - $index) * $bank_pitch}]
  place_macro -macro_name $name -location [list $bank_x $y] -orientation R0 -exact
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
# channels between banks for the repeaters of the nets from the east strip to the crossbar.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $block_halo -halo_width_y $channel_halo -row_min_width $least_row_width

# the rows in the channels between banks are kept for the repeaters and buffers of the nets that
# cross to the crossbar: global placement leaves them empty, repair may fill them
set bank_height [microns [$bank_master getHeight]]
for {set index 0} {$index < 3} {incr index} {
  set low [expr {$column_y + $index * $bank_pitch + $bank_height}]
  set high [expr {$column_y + ($index + 1) * $bank_pitch}]
  create_blockage -region [list $bank_x $low [expr {$bank_x + $bank_width}] $high] -soft
}

# core ports face the crossbar's, on the same tracks
foreach bterm [$crossbar_master getMTerms] {
  set name [$bterm getName]
  if {![string match core* $name]} continue
  set box [[lindex [[lindex [$bterm getMPins] 0] getGeometry] 0] getBox]
  set layer [[[lindex [[lindex [$bterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  set y [expr {$column_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
}

# east edge under the notch. The clock, the core reset and the reset bypass enter at the middle
# channel, whose far end holds the crossbar's clock and reset pins, so that the synchronizer
# and the port gates sit at its mouth. AHB and the AXI read data lie to the south beside the
# fill engine, the AXI address and test to the north.
proc east_group {names} {
  set ports {}
  foreach name $names { lappend ports {*}[port_bits $name] }
  return $ports
}
set channel_low [expr {$column_y + $bank_pitch + [microns [$bank_master getHeight]]}]
set channel_high [expr {$column_y + 2 * $bank_pitch}]
place_edge_pins [east_group {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*
                             ahb_hreadyout ahb_hrdata* ahb_hresp hclk hresetn
                             axi_rvalid axi_rlast axi_rid* axi_rresp* axi_rdata* axi_rready}] \
  east $pin_margin [expr {$channel_low - $pin_margin}]
place_edge_pins [east_group {clk rst_n test_mode}] east $channel_low $channel_high
place_edge_pins [east_group {axi_arready axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst*
                             axi_arcache* axi_arprot* scan_en scan_in* scan_out*}] \
  east [expr {$channel_high + $pin_margin}] [expr {$notch_y - $pin_margin}]

# nets without a cell of the top's own whose ends lie across a gap, between facing partition
# pins or from a core port to the crossbar's pin under it, are straight wires. A repair buffer
# on one of them would sit in a channel far from both ends, so repair must leave them alone.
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
