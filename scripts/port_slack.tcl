source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
read_db $build/final.odb
source $::env(RC_FILE)
set ::clock_tree_built 1

# parasitics first, so that a constraint counted from the mean clock arrival takes its register
# on the routed tree, as the delivered numbers do
read_spef $build/final.spef
read_sdc $::env(COMPARE_SDC)

# the clock ports carry no data
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# worst bit of each port bus, setup and hold
set worst {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set group [regsub {\[[0-9]+\]$} $name ""]
  set direction [get_property $port direction]
  foreach check {setup hold} property {slack_max slack_min} {
    set slack [get_property $port $property]
    # an unconstrained port reads INF, which the comparison reports
    if {![string is double -strict $slack]} { error "unreadable $check slack $slack at $name" }
    if {abs($slack) > 1e9} { set slack 1e30 }
    set key [list $group $direction $check]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $name]
    }
  }
}

set out [open $::env(OUT) w]
dict for {key value} $worst {
  lassign $key group direction check
  lassign $value slack name
  set value [expr {$slack >= 1e30 ? "none" : [format %.1f $slack]}]
  puts $out "$group $direction $check $value $name"
}
close $out
puts "port slack: [dict size $worst] rows written to $::env(OUT)"
