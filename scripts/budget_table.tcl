source [file join [file dirname [file normalize [info script]]] .. flow sdc_replay.tcl]

proc csv_field {value} {
  if {[regexp {[",\n]} $value]} { return "\"[string map {\" \"\"} $value]\"" }
  return $value
}

puts "level,mode,group,direction,ports,clock,period_ps,max_ps,min_ps,max_share_of_period,counted_from"
foreach file $argv {
  set level [file tail [file dirname $file]]
  set mode [file rootname [file tail $file]]
  set periods {}
  set rows {}
  set order {}
  foreach record [sdc_replay::run $file] {
    lassign $record name arguments variable
    if {$name eq "create_clock"} {
      set clock [lindex $arguments [expr {[lsearch -exact $arguments -name] + 1}]]
      dict set periods $clock [lindex $arguments [expr {[lsearch -exact $arguments -period] + 1}]]
      continue
    }
    if {$name ni {set_input_delay set_output_delay}} continue

    set parts [sdc_replay::port_delay $arguments]
    set direction [expr {$name eq "set_input_delay" ? "input" : "output"}]
    set ports [lmap object [sdc_replay::objects [dict get $parts ports]] { lindex $object 1 }]
    set group [regsub {_(in|out)$} $variable ""]
    if {$group eq ""} { set group [string trim [lindex $ports 0] *] }
    set key [list $group $direction $ports [dict get $parts clock] [dict get $parts mean]]
    if {$key ni $order} { lappend order $key }
    set flags [dict get $parts flags]
    set sides [lsearch -all -inline -regexp $flags {^-(max|min)$}]
    if {![llength $sides]} { set sides {-max -min} }
    foreach side $sides { dict set rows $key [string trimleft $side -] [dict get $parts delay] }
  }

  foreach key $order {
    lassign $key group direction ports clock mean
    set period [dict get $periods $clock]
    set max [expr {[dict exists $rows $key max] ? [dict get $rows $key max] : ""}]
    set min [expr {[dict exists $rows $key min] ? [dict get $rows $key min] : ""}]
    set share [expr {$max eq "" ? "" : [format %.3f [expr {double($max) / $period}]]}]
    set reference [expr {$mean ? "mean clock arrival at the port registers" : "clock edge at the clock port"}]
    set fields [list $level $mode $group $direction [join $ports] $clock $period \
      [expr {$max eq "" ? "" : [sdc_replay::number $max]}] [expr {$min eq "" ? "" : [sdc_replay::number $min]}] \
      $share $reference]
    puts [join [lmap field $fields { csv_field $field }] ,]
  }
}
