set corner $::env(CORNER)
set flat_faults {}
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }

# a test case brings a small hierarchy of its own, with no parasitics
if {[info exists ::env(CASE_NETLIST)]} {
  set flat_top $::env(CASE_TOP)
  set contexts $::env(CASE_CONTEXTS)
  read_verilog $::env(CASE_NETLIST)
  link_design -hier $flat_top
  puts "netlist: $::env(CASE_NETLIST)"
  lappend flat_faults "the case has no parasitics"
} else {
  set flow_build $::env(FLOW_BUILD)
  set signoff_runs $::env(SIGNOFF_RUNS)
  set flat_top rfc_top
  set contexts {rfc_top {{}} rfc_xbar {u_xbar} rfc_bank {u_bank0 u_bank1 u_bank2 u_bank3}}

  # netlists: the routed one of every level
  foreach {level instances} $contexts {
    set netlist $flow_build/$level/final.v
    if {![file exists $netlist]} { error "no routed netlist of $level: $netlist is missing" }
    puts "netlist $level: $netlist"
    read_verilog $netlist
  }
  link_design -hier $flat_top

  # parasitics: sign-off's own extraction where its run is on this very layout, since it adds the
  # via resistance that the flow's extraction leaves out; else the flow's, which is said
  foreach {level instances} $contexts {
    set layout $flow_build/$level/final.def
    set run [dict get $signoff_runs $level]
    set spef $run/parasitics/$corner.spef
    if {[file exists $spef] && [file exists $layout] && ![catch {exec cmp -s $layout $run/layout/final.def}]} {
      puts "parasitics $level: $spef (sign-off extraction of $layout)"
    } else {
      set spef $flow_build/$level/final.spef
      if {![file exists $spef]} { error "no parasitics of $level: $spef is missing" }
      set reason [expr {[file exists $run/layout/final.def] ? "its run $run is on another layout" : "no run in $run"}]
      puts "parasitics $level: $spef (flow extraction, without via resistance; sign-off: $reason)"
    }
    foreach instance $instances {
      if {$instance eq ""} { read_spef $spef } else { read_spef -path $instance $spef }
    }
  }

  # every driver with a load must have its wire; outputs left open have none
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set open 0
  set bare {}
  foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr open
    } else {
      lappend bare $name
    }
  }
  if {![regexp {Found (\d+) partially unannotated} $report -> partial]} {
    error "no annotation report of the parasitics"
  }
  puts "parasitics: [llength $bare] loaded drivers without wires, $partial partly annotated, $open unannotated outputs without a load"
  if {[llength $bare]} { lappend flat_faults "[llength $bare] loaded drivers have no parasitics, first [lindex $bare 0]" }
  if {$partial > 0} { lappend flat_faults "$partial drivers are partly annotated" }
}

# a tree is taken as built when no register hangs on the clock port's own net
set direct 0
foreach pin [get_fanout -from [get_ports clk] -pin_levels 1] {
  if {[get_property $pin is_register_clock]} { incr direct }
}
set clock_tree [expr {$direct == 0}]
if {!$clock_tree} { puts "clock tree: none, $direct registers on the net of port clk" }

# the mode's constraints, with the trees' latencies where they exist
proc read_mode {sdc} {
  if {$::clock_tree} { set ::clock_tree_built 1 }
  read_sdc $sdc
  if {$::clock_tree} {
    set_propagated_clock [all_clocks]
    puts "clocks: propagated"
  } else {
    puts "clocks: ideal"
  }
  # the SRAM views are typical only, so they take twice the derate, as in the bank's constraints
  if {[llength [get_lib_cells -quiet */fakeram_*]]} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]
  }
  if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    puts "extra constraints: $::env(EXTRA_SDC)"
    read_sdc $::env(EXTRA_SDC)
  }
}
