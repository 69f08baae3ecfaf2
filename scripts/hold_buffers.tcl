source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/corners.tcl
set out $::env(OUT)
file mkdir [file dirname $out]
set started [clock seconds]

# both modes on the routed layout, each at the slow and the fast corner
set ::clock_tree_built 1
read_db $build/final.odb
source $::env(RC_FILE)
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene SS_shift -mode shift -liberty $::env(LIB_SLOW)
define_scene FF_shift -mode shift -liberty $::env(LIB_FAST)
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
read_spef $build/final.spef
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no annotation report of $build/final.spef"
}

# cells of the level and the hold buffers among them
set block [ord::get_db_block]
set cells 0
set holds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr cells
  if {[string match hold* [$inst getName]]} { lappend holds $inst }
}

# each buffer's power in sign-off's workload, where that run is at hand
set power {}
set power_file [expr {[info exists ::env(POWER_TSV)] ? $::env(POWER_TSV) : ""}]
if {$power_file ne "" && [file exists $power_file]} {
  set channel [open $power_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[string match hold* [lindex $fields 0]]} { dict set power [lindex $fields 0] [lindex $fields 5] }
  }
  close $channel
}

# kind of a pin that a path starts or ends at
proc pin_kind {name} {
  if {[string first / $name] < 0} { return port }
  set slash [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { return unknown }
  set master [$inst getMaster]
  set pin [string range $name [expr {$slash + 1}] end]
  if {[$master isBlock]} {
    return [expr {[string match fakeram_* [$master getName]] ? "sram" : "partition"}]
  }
  if {[string match ICG* [$master getName]]} { return gate }
  if {[$master isSequential]} {
    if {[string match SDF* [$master getName]] && $pin in {SI SE}} { return scan }
    return register
  }
  return logic
}

# clock of every register in the functional mode
set_scene FF
set register_clock {}
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    if {[pin_kind [get_full_name $pin]] ne "register"} continue
    dict set register_clock [regsub {/[^/]+$} [get_full_name $pin] {}] $clock_name
  }
}

# registers behind each clock gate; a gate behind another counts only its own
set gate_of {}
set gate_registers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gate [$inst getName]
  dict set gate_registers $gate {}
  foreach pin [get_fanout -from [get_pins $gate/GCLK] -endpoints_only] {
    if {![regexp {^(.*)/CLK$} [get_full_name $pin] -> register]} continue
    if {$register eq $gate} continue
    dict set gate_of $register $gate
    dict lappend gate_registers $gate $register
  }
}

# worst hold path through each buffer in each mode, and the kinds of end that its fanout reaches
set classes {"port input" scan SRAM "partition pin" "register to register" other}
foreach class $classes {
  dict set census $class 0
  dict set slacks $class {}
  dict set areas $class 0.0
  dict set powers $class 0.0
}
set ends {}
set unpadded 0
set mixed 0
set padded {}
set padded_registers {}
set padded_classes {}
foreach inst $holds {
  set name [$inst getName]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [get_pins $name/[[$iterm getMTerm] getName]] }
  }
  set worst ""
  foreach {mode scenes} {func {SS FF} shift {SS_shift FF_shift}} {
    set path [lindex [find_timing_paths -path_delay min -through $output -scenes $scenes -sort_by_slack] 0]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $mode $path] }
  }

  set kinds {}
  foreach pin [get_fanout -from $output -endpoints_only] {
    dict set kinds [pin_kind [get_full_name $pin]] 1
  }
  if {[dict size $kinds] > 1} { incr mixed }

  if {$worst eq ""} {
    incr unpadded
    dict incr census other
    dict set areas other [expr {[dict get $areas other] + [master_area [$inst getMaster]]}]
    if {[dict exists $power $name]} { dict set powers other [expr {[dict get $powers other] + [dict get $power $name]}] }
    dict incr ends "no path"
    continue
  }
  lassign $worst slack mode path
  set end [get_full_name [get_property $path endpoint]]
  set start_kind [pin_kind [get_full_name [get_property $path startpoint]]]
  set end_kind [pin_kind $end]

  # the scan inputs keep their hold checks in the functional mode too, so an end at SI or SE
  # counts as scan in either mode
  if {$end_kind eq "scan" || $mode eq "shift"} {
    set class scan
  } elseif {$start_kind eq "port"} {
    set class "port input"
  } elseif {"sram" in [list $start_kind $end_kind]} {
    set class SRAM
  } elseif {"partition" in [list $start_kind $end_kind]} {
    set class "partition pin"
  } elseif {$start_kind eq "register" && $end_kind eq "register"} {
    set class "register to register"
  } else {
    set class other
  }
  dict incr census $class
  dict lappend slacks $class $slack
  dict set areas $class [expr {[dict get $areas $class] + [master_area [$inst getMaster]]}]
  if {[dict exists $power $name]} { dict set powers $class [expr {[dict get $powers $class] + [dict get $power $name]}] }
  dict incr ends "$start_kind to $end_kind, $mode"

  if {$end_kind in {register scan}} {
    set register [regsub {/[^/]+$} $end {}]
    if {[dict exists $gate_of $register]} {
      set gate [dict get $gate_of $register]
    } elseif {[dict exists $register_clock $register]} {
      set gate "ungated, [dict get $register_clock $register]"
    } else {
      set gate "ungated, no clock"
    }
    dict incr padded $gate
    dict set padded_registers $gate $register 1
    dict incr padded_classes "$gate,$class"
  }
}

# mean clock arrival over a set of registers, each midway between its earliest and latest arrival.
# With every scene loaded those are the fast corner's early and the slow corner's late arrival, so
# the figure lies between the corners and serves only to compare groups of registers.
proc mean_arrival {registers} {
  set sum 0.0
  set count 0
  foreach register $registers {
    set pin [get_pins -quiet $register/CLK]
    if {$pin eq ""} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e9} continue
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {!$count} { return "" }
  expr {$sum / $count}
}

# port registers of each clock: those that the data inputs reach, or that reach an output
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_sources} { lappend inputs $port }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  set register [regsub {/[^/]+$} [get_full_name $pin] {}]
  if {[dict exists $register_clock $register]} { dict set port_registers $register 1 }
}
set port_mean {}
foreach clock [lsort -unique [dict values $register_clock]] {
  set registers {}
  foreach register [dict keys $port_registers] {
    if {[dict get $register_clock $register] eq $clock} { lappend registers $register }
  }
  set mean [mean_arrival $registers]
  if {$mean eq ""} continue
  dict set port_mean $clock [list $mean [llength $registers]]
}
if {![dict exists $port_mean clk]} { error "no port registers of clk with a clock arrival" }

# tables
set report [open $out w]
proc say {line} {
  puts $line
  puts $::report $line
}
set count [llength $holds]
say "hold buffers of $level in $build/final.odb"
say [format "cells %d, hold buffers %d (%.1f%% of the cells), clock gates %d, unannotated drivers %d" \
  $cells $count [expr {100.0 * $count / max(1, $cells)}] [dict size $gate_registers] $unannotated]
say ""
# power is sign-off's, at TT in the bench's workload, and only where every buffer has a figure
set priced [expr {[dict size $power] == $count && $count > 0}]
proc milliwatts {watts} {
  if {!$::priced} { return "-" }
  format %.3f [expr {1000.0 * $watts}]
}
say [format "%-22s %8s %7s %10s %9s %9s" class buffers share "slack ps" "area um2" "power mW"]
foreach class $classes {
  set values [dict get $slacks $class]
  set mean [expr {[llength $values] ? [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] : "-"}]
  say [format "%-22s %8d %6.1f%% %10s %9.1f %9s" $class [dict get $census $class] \
    [expr {100.0 * [dict get $census $class] / max(1, $count)}] $mean [dict get $areas $class] \
    [milliwatts [dict get $powers $class]]]
}
say [format "%-22s %8d %18s %9.1f %9s" total $count "" [tcl::mathop::+ {*}[dict values $areas]] \
  [milliwatts [tcl::mathop::+ {*}[dict values $powers]]]]
if {!$priced} {
  if {$power_file eq ""} {
    say "power not given: no sign-off power report named"
  } elseif {![file exists $power_file]} {
    say "power not given: no $power_file"
  } else {
    say "power not given: $power_file gives [dict size $power] of $count buffers"
  }
}
say "buffers without a hold path: $unpadded (in other); fanout reaching more than one kind of end: $mixed"
say ""
say [format "%-36s %8s" "worst path, start to end, mode" buffers]
foreach {kind number} [lsort -stride 2 -index 1 -integer -decreasing $ends] {
  say [format "%-36s %8d" $kind $number]
}
say ""

set line "clock arrival, midway between FF early and SS late, port registers:"
dict for {clock figures} $port_mean {
  append line [format " %s %.1f ps (%d)" $clock {*}$figures]
}
say $line
say [format "%-44s %7s %5s %5s %5s %5s %5s %5s %7s %9s %8s %7s" gate buffers port scan sram part reg other \
  padded registers arrival delta]
set shown 0
foreach {gate number} [lsort -stride 2 -index 1 -integer -decreasing $padded] {
  if {[string match ungated* $gate]} {
    set registers {}
    dict for {register clock} $register_clock {
      if {![dict exists $gate_of $register] && $gate eq "ungated, $clock"} { lappend registers $register }
    }
  } else {
    if {$shown == 10} continue
    incr shown
    set registers [dict get $gate_registers $gate]
  }
  set split {}
  foreach class $classes {
    lappend split [expr {[dict exists $padded_classes "$gate,$class"] ? [dict get $padded_classes "$gate,$class"] : 0}]
  }

  # each gate against the port registers of its own clock
  set arrival [mean_arrival $registers]
  set clock [expr {[llength $registers] && [dict exists $register_clock [lindex $registers 0]] ?
    [dict get $register_clock [lindex $registers 0]] : ""}]
  set arrival_text -
  set delta_text -
  if {$arrival ne ""} {
    set arrival_text [format %.1f $arrival]
    if {[dict exists $port_mean $clock]} {
      set delta_text [format %+.1f [expr {$arrival - [lindex [dict get $port_mean $clock] 0]}]]
    }
  }
  say [format "%-44s %7d %5d %5d %5d %5d %5d %5d %7d %9d %8s %7s" [string map {\\ ""} $gate] $number {*}$split \
    [dict size [dict get $padded_registers $gate]] [llength $registers] $arrival_text $delta_text]
}
say "gates with padded registers: [llength [lsearch -all -inline -not [dict keys $padded] ungated*]] of [dict size $gate_registers]"
say "took [expr {[clock seconds] - $started}] s"
close $report
puts "hold buffer census of $level: $out"
