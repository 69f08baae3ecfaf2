source flow/common.tcl
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_db $::env(FROZEN_DB)
read_sdc $::env(SDC)
source $::env(RC_FILE)
route_settings
set block [ord::get_db_block]

# registers by their RTL names, read off the instance names that synthesis gave them
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm QN] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  set name [string map {\\ ""} [$inst getName]]
  regsub {\$_[A-Z0-9_]+$} $name "" name
  dict set registers $name $inst
}

proc register_output {name} {
  [[dict get $::registers $name] findITerm QN] getNet
}

# the AHB inputs reach the logic through their port buffers
proc port_signal {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} { return [$output getNet] }
      }
    }
  }
  error "no buffer on port $port"
}

remove_fillers
global_route -start_incremental

# one new cell, placed at the centre of the cells that drive and read it, with a new output net
set added {}
proc add_cell {name master inputs} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] eco_$name]
  set net [odb::dbNet_create $::block eco_net_$name]
  set x 0
  set y 0
  set count 0
  foreach {pin input} $inputs {
    [$inst findITerm $pin] connect $input
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] cell_x cell_y
        incr x $cell_x
        incr y $cell_y
        incr count
      }
    }
  }
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $net
}

# the register D pin takes the new function, and the old net keeps its other loads
set rewired {}
proc reconnect_d {name net} {
  set inst [dict get $::registers $name]
  lappend ::rewired [$inst getName]
  set d [$inst findITerm D]
  set old [$d getNet]
  $d disconnect
  $d connect $net
  return $old
}

set command_next [[[dict get $registers u_ahb_regs.data_command] findITerm D] getNet]
set response_next [[[dict get $registers u_ahb_regs.hresp_q] findITerm D] getNet]

# flush_busy: held_flush while the send control is busy; every register output is inverted (QN)
set not_in_flight [add_cell not_in_flight XNOR2x1_ASAP7_75t_L [list \
  A [register_output u_cfg_cdc.request_toggle] B [register_output u_cfg_cdc.u_ack_sync.stage2]]]
set command_idle [add_cell command_idle AND2x2_ASAP7_75t_L [list \
  A [register_output u_cfg_cdc.waiting] B $not_in_flight]]
set flush_busy [add_cell flush_busy NOR2x1_ASAP7_75t_L [list \
  A [register_output u_cfg_cdc.held_flush] B $command_idle]]

# flush_start: a FLUSH write completing, data_address 0x002
set address_high_zero [add_cell address_high_zero AND5x1_ASAP7_75t_L [list \
  A [register_output {u_ahb_regs.data_address[9]}] B [register_output {u_ahb_regs.data_address[8]}] \
  C [register_output {u_ahb_regs.data_address[7]}] D [register_output {u_ahb_regs.data_address[6]}] \
  E [register_output {u_ahb_regs.data_address[5]}]]]
set address_low_zero [add_cell address_low_zero AND4x1_ASAP7_75t_L [list \
  A [register_output {u_ahb_regs.data_address[4]}] B [register_output {u_ahb_regs.data_address[3]}] \
  C [register_output {u_ahb_regs.data_address[2]}] D [register_output {u_ahb_regs.data_address[0]}]]]
set flush_ready [add_cell flush_ready NOR3x1_ASAP7_75t_L [list \
  A [register_output u_ahb_regs.data_command] B [register_output u_ahb_regs.hreadyout_q] \
  C [register_output {u_ahb_regs.data_address[1]}]]]
set flush_start [add_cell flush_start AND4x1_ASAP7_75t_L [list \
  A $flush_ready B $command_idle C $address_high_zero D $address_low_zero]]

# refusal, taken in the address phase only; ahb_hready comes one buffer late, because straight from
# its port buffer the new path kept 4.7 ps of hold at the fast corner, under the routed margin
set hready [add_cell hready_late BUFx2_ASAP7_75t_L [list A [port_signal ahb_hready]]]
set refused [add_cell refused OA21x2_ASAP7_75t_L [list A1 $flush_busy A2 $flush_start B $hready]]
set not_refused [add_cell not_refused OAI21x1_ASAP7_75t_L [list A1 $flush_busy A2 $flush_start B $hready]]

# data_command is cleared and hresp_q set for a refused command
set command_new [add_cell command_next AND2x2_ASAP7_75t_L [list A $command_next B $not_refused]]
set response_new [add_cell response_next AO21x1_ASAP7_75t_L [list A1 $command_next A2 $refused B $response_next]]
reconnect_d u_ahb_regs.data_command $command_new
reconnect_d u_ahb_regs.hresp_q $response_new
puts "eco: [llength $added] cells added"

# the registers rewired here are those whose next state the equivalence proof of the frozen netlist
# against the patched RTL found changed, and no others
set channel [open $::env(ECO_POINTS)]
set derived [lsort [split [string trim [read $channel]] \n]]
close $channel
if {[lsort $rewired] ne $derived} { error "rewired registers [lsort $rewired], derived change $derived" }
puts "eco: registers rewired as derived: $derived"

# only the new cells are placed; the rest keep their place
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}

# every net on a pin of a new cell has changed its pins, and only those are routed again
set changed {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $changed $net] < 0} { lappend changed $net }
  }
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $changed] nets routed anew: [lsort [lmap net $changed { $net getName }]]"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $build/reports/eco_drc.rpt -verbose 1
set markers [route_markers $build/reports/eco_check.rpt]
puts "router markers: $markers"
if {$markers} { error "$markers router markers left, see $build/reports/eco_check.rpt" }

filler_placement [concat {*}[lmap flavour {R L SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
global_connect
check_placement -verbose

# the final stage extracts the top and times both modes at both corners
save_stage eco
