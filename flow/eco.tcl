source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/modes.tcl
set ::clock_tree_built 1
load_stage fill
route_settings

# the constraints are read over the extracted wires, as sign-off reads them, so that the port
# delays count from the register that is nearest the mean on those wires
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build/eco.spef
read_spef $build/eco.spef
read_both_modes
read_extracted $build/eco.spef
set hook $flow_dir/$level/eco_hook.tcl
if {[file exists $hook]} { source $hook }
report_modes eco_found

# what is left to mend on the routed wires: setup, hold, and the slew, capacitance and fanout limits
proc misses {} {
  set setup 0
  set hold 0
  foreach scene $::mode_scenes {
    foreach {side name} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
      if {$path ne "" && [get_property $path slack] < 0} { set $name 1 }
    }
  }
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  list setup $setup hold $hold limits [regexp {VIOLATED} $limits]
}
set found [misses]
puts "eco: $found"
if {![tcl::mathop::+ {*}[dict values $found]]} {
  puts "eco: nothing to mend"
  save_stage eco
  exit
}

# cells and connections before the change, to find the nets whose pins change or move
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

remove_fillers
global_route -start_incremental
if {[dict get $found limits]} { repair_design -slew_margin 10 }
if {[dict get $found setup]} { repair_timing -setup -setup_margin $routed_margin }
if {[dict get $found hold]} { with_hold_cells { repair_timing -hold -hold_margin $routed_margin } }

# only new and resized cells are placed again; the rest keep their place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# the wires of every net whose pins changed or moved are routed anew
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set was [expr {[dict exists $before [$inst getName]] ? [dict get $before [$inst getName]] : ""}]
    if {$was ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} { set moved 1 }
  }
  if {$moved} { lappend changed $net }
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $changed] nets routed anew"
global_route -end_incremental

# the router can stop on a pin that it finds no way into (DRT-1231), on nets that the change did not
# touch; their wires are taken out too and the route is run once more
set routing [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
if {[catch { detailed_route {*}$routing -output_drc $build/reports/eco_drc.rpt -verbose 1 } message]} {
  if {![string match *DRT-1231* $message]} { error $message }
  set stuck 0
  foreach word [regexp -all -inline {[^\s,;:'"]+} $message] {
    set net [$block findNet $word]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stuck
    }
  }
  puts "eco: the router stopped at a pin without access, $stuck nets routed anew"
  detailed_route {*}$routing -output_drc $build/reports/eco_drc.rpt -verbose 1
}

set markers [route_markers $build/reports/eco_check.rpt]
puts "router markers: $markers"
if {$markers} { error "$markers router markers left, see $build/reports/eco_check.rpt" }

set fillers {}
foreach flavour {R L SL} { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
filler_placement $fillers
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $rules
write_spef $build/eco.spef
read_extracted $build/eco.spef
report_modes eco
puts "eco: left [misses]"
save_stage eco
