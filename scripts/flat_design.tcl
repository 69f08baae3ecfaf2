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
  set estimates $::env(ESTIMATES)
  set flat_top rfc_top
  set contexts {rfc_top {{}} rfc_xbar {u_xbar} rfc_bank {u_bank0 u_bank1 u_bank2 u_bank3}}

  # netlists: the routed one of a level where it exists, else the placed one
  foreach {level instances} $contexts {
    set netlist $flow_build/$level/final.v
    set stage routed
    if {![file exists $netlist]} {
      set netlist $flow_build/$level/detail.v
      set stage placed
    }
    if {![file exists $netlist]} { error "no netlist of $level in $flow_build/$level" }
    puts "netlist $level: $netlist ($stage)"
    read_verilog $netlist
  }
  link_design -hier $flat_top

  # parasitics: extracted at this corner from the routed level, else estimated from its placement
  foreach {level instances} $contexts {
    set spef ""
    foreach candidate [list $flow_build/$level/final_$corner.spef $flow_build/$level/final.spef] {
      if {$spef eq "" && [file exists $candidate]} { set spef $candidate }
    }
    if {$spef ne ""} {
      puts "parasitics $level: $spef (extracted)"
    } else {
      set spef $estimates/$level.spef
      if {![file exists $spef]} { error "no parasitics of $level: $spef is missing" }
      puts "parasitics $level: $spef (estimated from placement, not extracted)"
      lappend flat_faults "parasitics of $level are estimated from its placement, not extracted from routing"
    }
    foreach instance $instances {
      if {$instance eq ""} { read_spef $spef } else { read_spef -path $instance $spef }
    }
  }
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
