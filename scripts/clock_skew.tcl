source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set limit 30.0
read_mode $::env(SDC)
set faults $flat_faults

# registers of the core clock, rising edge, without macros
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  dict set registers [get_full_name $pin] $pin
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}

# the registers that a level's ports reach, or that reach its ports
proc port_registers {inputs outputs inside} {
  set found {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      set clock_pin [regsub {/[^/]+$} [get_full_name $pin] {/CLK}]
      if {[dict exists $::registers $clock_pin] && [{*}$inside $clock_pin]} { dict set found $clock_pin 1 }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      set name [get_full_name $pin]
      if {[dict exists $::registers $name] && [{*}$inside $name]} { dict set found $name 1 }
    }
  }
  dict keys $found
}
proc within {prefix name} { string match $prefix/* $name }
proc own {partitions name} {
  foreach partition $partitions { if {[string match $partition/* $name]} { return 0 } }
  return 1
}

set partitions {}
dict for {level instances} $contexts {
  foreach instance $instances { if {$instance ne ""} { lappend partitions $instance } }
}
set top_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_sources} { lappend top_inputs $port }
}
set top_outputs [all_outputs]
set level_registers {}
foreach partition $partitions {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $partition/*] {
    if {[get_property $pin direction] eq "input"} {
      # the clock port leads to every register's clock pin, not to data
      if {[string match */clk [get_full_name $pin]]} continue
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  lappend top_inputs {*}$outputs
  lappend top_outputs {*}$inputs
  dict set level_registers $partition [port_registers $inputs $outputs [list within $partition]]
}
dict set level_registers $flat_top [port_registers $top_inputs $top_outputs [list own $partitions]]

# mean arrival of the clock edge, midway between early and late, at each level's port registers
puts "clock arrival at the port registers of each level, clk, $corner corner"
puts [format "%-10s %-10s %9s %9s %9s %9s" context level registers "mean ps" "early ps" "late ps"]
set means {}
dict for {context pins} $level_registers {
  set level $flat_top
  dict for {name instances} $contexts { if {$context in $instances} { set level $name } }
  if {![llength $pins]} {
    lappend faults "no port registers found in $context"
    continue
  }
  if {!$clock_tree} {
    puts [format "%-10s %-10s %9d %9s %9s %9s" $context $level [llength $pins] "-" "-" "-"]
    continue
  }
  set sum 0.0
  set early ""
  set late ""
  foreach name $pins {
    set pin [dict get $registers $name]
    set minimum [get_property $pin arrival_min_rise]
    set maximum [get_property $pin arrival_max_rise]
    set sum [expr {$sum + ($minimum + $maximum) / 2.0}]
    if {$early eq "" || $minimum < $early} { set early $minimum }
    if {$late eq "" || $maximum > $late} { set late $maximum }
  }
  set mean [expr {$sum / [llength $pins]}]
  dict set means $context $mean
  puts [format "%-10s %-10s %9d %9.1f %9.1f %9.1f" $context $level [llength $pins] $mean $early $late]
}

# verdict
if {!$clock_tree} {
  lappend faults "no clock tree, so the arrivals at the port registers are not measured"
} elseif {[dict size $means] > 1} {
  set values [dict values $means]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts [format "spread of the mean arrivals: %.1f ps (at most %.0f ps)" $spread $limit]
  if {$spread > $limit} { lappend faults [format "mean arrivals differ by %.1f ps across the levels at %s" $spread $corner] }
}
foreach fault $faults { puts "FAULT $fault" }
if {[llength $faults]} { error "clock arrival across levels at $corner: [llength $faults] faults" }
puts "clock arrival across levels at $corner: within $limit ps"
