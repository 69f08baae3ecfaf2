source [file join [file dirname [info script]] common.tcl]

# every pattern that the constraints query must find something
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [plain_QUERY {*}$options $pattern]]} { lappend ::unmatched "QUERY $pattern" }
    }
    set found [plain_QUERY {*}$args]
    if {![llength $found]} { lappend ::unmatched "QUERY $args" }
    return $found
  }]
}
load_stage stitch
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename plain_$query $query
}
set faults {}
foreach miss $unmatched { lappend faults "constraint matches nothing: $miss" }

# every endpoint timed, every register clocked
with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops }
foreach line [split $gaps \n] {
  if {[string trim $line] ne ""} { lappend faults "timing: [string trim $line]" }
}

# macros placed, fixed, inside the die, on the grid, apart, in an orientation their view allows
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "macro $name is [$inst getPlacementStatus], not fixed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend faults "macro $name is off the manufacturing grid" }
  set orient [$inst getOrient]
  set symmetric [expr {[$master getSymmetryX] || [$master getSymmetryY]}]
  if {$orient ne "R0" && !($orient in {MX MY R180} && $symmetric)} { lappend faults "macro $name has orientation $orient" }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# every supply pin on its net, and each net's grid whole (the cells are not on rows yet)
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend faults "grid of $net: $message" }
}

foreach fault $faults { puts "FAULT $fault" }
if {[llength $faults]} { error "[llength $faults] faults in the placed design" }
puts "placed design checked: constraints, endpoints, macros and supplies"
