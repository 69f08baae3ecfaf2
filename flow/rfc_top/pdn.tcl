source [file join [file dirname [info script]] .. common.tcl]
load_stage scan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and low straps in the top's own rows, M7 over all but the notch, M8 and M9 over the
# whole die with the supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
  -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $strap_m6 width] -spacing [dict get $strap_m6 spacing] \
  -pitch [dict get $strap_m6 pitch] -offset [dict get $strap_m6 offset]

# the drop analysis feeds each bank's current in at the middle of its M6 supply pins, so M7 straps
# of both nets crowd over that line, with a power strap on it. u_bank0 and u_bank3 stand west of
# u_bank1 and u_bank2, so each of the two centre lines gets a cluster, and the regular M7 straps
# keep step with the western cluster up to the eastern one and with the eastern one beyond it.
set centres {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rfc_bank"} { lappend centres [microns [[$inst getBBox] xCenter]] }
}
set centres [lsort -real -unique $centres]
if {[llength $centres] != 2} { error "expected two bank centre lines, found $centres" }
lassign $centres west_centre east_centre
set m7_width [dict get $strap_m7 width]
set m7_pitch [dict get $strap_m7 pitch]
set core_x [microns [[[ord::get_db_block] getCoreArea] xMin]]
set cluster_pitch [dict get $strap_m7 centre_pitch]
set cluster_pairs [dict get $strap_m7 centre_pairs]
set cluster_half [expr {$cluster_pairs * $cluster_pitch / 2}]
set west_offset [expr {fmod($west_centre - $core_x, $m7_pitch)}]
set west_pairs [expr {int(floor(($east_centre - $cluster_half - $m7_pitch / 2 - 2 * $m7_width - $core_x - $west_offset) / $m7_pitch)) + 1}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $west_offset -starts_with POWER \
  -number_of_straps $west_pairs -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$east_centre - $core_x}] \
  -starts_with POWER -extend_to_boundary
foreach centre $centres {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$cluster_pitch / 2 - $m7_width}] \
    -pitch $cluster_pitch -offset [expr {$centre - $core_x - $cluster_half}] -number_of_straps $cluster_pairs \
    -starts_with GROUND -extend_to_boundary
}
puts [format "M7 clusters on x %.3f and %.3f um, %d regular pairs west of the eastern one" $west_centre $east_centre $west_pairs]

foreach layer {M8 M9} {
  set strap [set strap_[string tolower $layer]]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset] -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the rails in the channels between banks reach no low strap, so stacked vias tie them to M7; their
# V6 cuts need the same wide pitch as the straps' own
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}

# the default via arrays between M6 and M7, and between M8 and M9, break the cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# each partition's M6 supply pins take the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {rfc_bank rfc_xbar} -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# the stacks from the rails to M7 are wanted only in the channels between banks. Elsewhere the rails
# reach M7 through the M5 and M6 straps, and a stack's M6 pad that lands beside an M6 strap breaks
# the spacing rule, so those stacks are taken out again: every shape centred on a rail-high M6 to M7
# via, outside the channels.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rfc_bank"} { lappend bank_boxes [$inst getBBox] }
}
set bank_boxes [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $bank_boxes]
set channels {}
foreach lower [lrange $bank_boxes 0 end-1] upper [lrange $bank_boxes 1 end] {
  lappend channels [list [expr {min([$lower xMin], [$upper xMin])}] [$lower yMax] \
    [expr {max([$lower xMax], [$upper xMax])}] [$upper yMin]]
}
set stack_height [expr {round(0.06 * $unit)}]
set stack_width [expr {round(([dict get $strap_m7 width] + 0.06) * $unit)}]
set stacks {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getDY] > $stack_height || [$box getBlockVia] eq "NULL"} continue
      if {[[[$box getBlockVia] getTopLayer] getName] ne "M7"} continue
      dict set stacks "[expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]" 1
    }
  }
}
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getDY] > $stack_height || [$box getDX] > $stack_width} continue
      if {![dict exists $stacks "[expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]"]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set inside 0
      foreach channel $channels {
        lassign $channel x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { set inside 1 }
      }
      if {!$inside} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "$removed shapes of rail stacks outside the channels removed"

# the M7 straps had been stretched over the stacks on the rails at the die's edges; they end at the die
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      if {[$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]} continue
      odb::dbSBox_create $swire $m7 [$box xMin] [expr {max([$box yMin], [$die yMin])}] \
        [$box xMax] [expr {min([$box yMax], [$die yMax])}] [$box getWireShapeType] [$box getDirection]
      odb::dbSBox_destroy $box
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# bumps sit on every second M9 strap of each net, a bump pitch apart along it, with the ground
# rows half a pitch from the power rows. The points on the strap under each pad feed the grid,
# and sign-off takes them as its sources.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set side [microns [[$block getDieArea] yMax]]
set half_pad [expr {$bump_pad / 2}]
set report [open $build/reports/bumps.txt w]
foreach net {VDD VSS} first_y [list [expr {$bump_pitch / 2}] $bump_pitch] {
  set columns {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      lappend columns [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set columns [lsort -real -unique $columns]
  foreach {skip x} $columns {
    if {$x eq "" || $x - $half_pad < 0 || $x + $half_pad > $side} continue
    for {set y $first_y} {$y + $half_pad <= $side} {set y [expr {$y + $bump_pitch}]} {
      set points [list [expr {$y - $half_pad + 1}] $y [expr {$y + $half_pad - 1}]]
      puts $report [format "%s %.3f %.3f %s" $net $x $y [join [lmap point $points { format %.3f $point }] ,]]
    }
  }
}
close $report
save_stage pdn
