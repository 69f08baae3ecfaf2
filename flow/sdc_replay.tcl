namespace eval sdc_replay {
  variable commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_drive set_load
    set_input_transition set_max_transition set_max_capacitance set_max_fanout set_timing_derate
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing group_path set_units
  }
  variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks}
  variable records {}
  variable child ""
}

# patterns of a query, one word each
proc sdc_replay::query {name args} {
  set patterns {}
  foreach arg $args {
    if {[string match -* $arg]} { error "$name $arg: option not handled in replay" }
    foreach pattern $arg { lappend patterns "@$name:$pattern" }
  }
  if {![llength $patterns]} { lappend patterns "@$name:" }
  return $patterns
}

# query words within a word, as {query pattern} pairs
proc sdc_replay::objects {word} {
  if {[catch {llength $word} count] || $count == 0} { return {} }
  if {$count == 1 && [lindex $word 0] eq $word} {
    if {![regexp {^@(\w+):(.*)$} $word -> name pattern]} { return {} }
    return [list [list $name $pattern]]
  }
  set found {}
  foreach element $word {
    set inner [objects $element]
    if {![llength $inner]} { return {} }
    lappend found {*}$inner
  }
  return $found
}

# comments since the last record
proc sdc_replay::take_note {} {
  variable note
  set taken $note
  set note {}
  return $taken
}

proc sdc_replay::record {name args} {
  variable records
  variable child
  set variable ""
  foreach global [$child eval {info globals}] {
    if {[$child eval [list array exists $global]]} continue
    set value [$child eval [list set $global]]
    if {[llength $args] && $value eq [lindex $args end] && [llength [objects $value]]} { set variable $global }
  }
  lappend records [list $name $args $variable [take_note]]
  return ""
}

# midway between early and late, or zero as before the tree
proc sdc_replay::arrival_of {clock args} {
  variable arrivals
  variable records
  lappend records [list mean_arrival $clock "" [take_note]]
  if {![dict exists $arrivals $clock]} { return 0.0 }
  lassign [dict get $arrivals $clock] early late
  expr {($early + $late) / 2.0}
}

proc sdc_replay::mean_arrival {clock} {
  variable records
  lappend records [list mean_arrival $clock "" [take_note]]
  list -clock $clock -mean_arrival $clock
}

# files from outside the project are skipped
proc sdc_replay::source_file {root file} {
  variable child
  set path [file normalize $file]
  if {![string match $root/* $path]} { return "" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  $child eval $text
}

# a constraint file is run again in an interpreter of its own, in which every SDC command is
# written down instead of applied, so that a delay from the mean clock arrival can be resolved
# into a number or listed as a budget. Queries keep their patterns, and at_mean_arrival marks
# the clock. Each record is {command arguments variable comments}.
proc sdc_replay::run {file {known {}}} {
  variable commands
  variable queries
  variable arrivals $known
  variable records {}
  variable child [interp create]
  set root [file normalize [pwd]]
  foreach name $commands { $child alias $name sdc_replay::record $name }
  foreach name $queries { $child alias $name sdc_replay::query $name }
  $child alias at_mean_arrival sdc_replay::mean_arrival
  $child alias source sdc_replay::source_file $root
  $child alias mean_clock_arrival sdc_replay::arrival_of
  $child eval {
    proc unknown {args} { error "[lindex $args 0]: not an SDC command known to the replay" }
  }
  # command by command, keeping comments
  set channel [open $file]
  set text [read $channel]
  close $channel
  variable note {}
  set command ""
  foreach line [split $text \n] {
    if {$command eq ""} {
      if {[string trim $line] eq ""} {
        if {![llength $note] || [lindex $note end] ne ""} { lappend note "" }
        continue
      }
      if {[string match #* [string trim $line]]} {
        lappend note [string trim $line]
        continue
      }
    }
    append command $line \n
    if {![info complete $command]} continue
    $child eval $command
    set command ""
  }
  interp delete $child
  return $records
}

# numbers to the femtosecond
proc sdc_replay::number {value} {
  if {[string is integer -strict $value]} { return $value }
  set text [format %.3f $value]
  string trimright [string trimright $text 0] .
}

proc sdc_replay::format_word {word} {
  set objects [objects $word]
  if {![llength $objects]} {
    if {[string is double -strict $word]} { return [number $word] }
    if {$word eq "" || [regexp {[\s\[\]\$\{\}\"\\;]} $word]} { return "{$word}" }
    return $word
  }
  set name [lindex $objects 0 0]
  set patterns {}
  foreach object $objects {
    if {[lindex $object 0] ne $name} { error "one argument mixes [lindex $object 0] with $name" }
    if {[lindex $object 1] ne ""} { lappend patterns [lindex $object 1] }
  }
  if {![llength $patterns]} { return "\[$name\]" }
  if {[llength $patterns] == 1 && ![regexp {[\s\[\]]} [lindex $patterns 0]]} { return "\[$name [lindex $patterns 0]\]" }
  return "\[$name {[join $patterns]}\]"
}

# parts of a port delay
proc sdc_replay::port_delay {arguments} {
  set parts [dict create delay "" clock "" mean 0 flags {} ports ""]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { dict set parts clock [lindex $arguments [incr index]] }
      -mean_arrival { dict set parts mean 1; incr index }
      -reference_pin { error "a reference pin stands in a constraint; at_mean_arrival must give it" }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          dict lappend parts flags $word
        } elseif {[dict get $parts delay] eq ""} {
          dict set parts delay $word
        } else {
          dict set parts ports $word
        }
      }
    }
  }
  return $parts
}

# the constraints as plain SDC, each delay from the mean arrival resolved by arrivals given as
# {clock {early late}} in ps. A late arrival delays an input's launch and an early one an output's
# capture for setup, and the other way round for hold. The numbers hold only behind the tree, so
# the clocks are propagated.
proc sdc_replay::resolved {file arrivals note} {
  set lines {}
  set propagated 0
  set mean_outputs {}
  set unlatched {}
  foreach record [run $file $arrivals] {
    lassign $record name arguments variable comments
    if {[llength $lines]} { lappend lines {*}$comments } else { lappend lines {*}[lsearch -all -inline -not -exact $comments ""] }
    if {$name eq "mean_arrival"} {
      if {![dict exists $arrivals $arguments]} { error "no mean arrival given for clock $arguments" }
      if {!$propagated} {
        if {[lindex $lines end] ne ""} { lappend lines "" }
        foreach line $note { lappend lines "# $line" }
        dict for {clock arrival} $arrivals {
          lappend lines "#   $clock: [number [lindex $arrival 0]] ps early, [number [lindex $arrival 1]] ps late"
        }
        lappend lines "set_propagated_clock \[all_clocks\]"
        set propagated 1
      }
      continue
    }
    if {$name in {set_input_delay set_output_delay}} {
      set parts [port_delay $arguments]
      set flags [dict get $parts flags]
      set sides [list {}]
      if {[dict get $parts mean]} {
        set sides [lsearch -all -inline -regexp $flags {^-(max|min)$}]
        if {![llength $sides]} { set sides {-max -min} }
        set flags [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
      }
      foreach side $sides {
        set delay [dict get $parts delay]
        if {[dict get $parts mean]} {
          lassign [dict get $arrivals [dict get $parts clock]] early late
          set launch [expr {$side eq "-max" ? $late : $early}]
          set capture [expr {$side eq "-max" ? $early : $late}]
          set delay [expr {$name eq "set_input_delay" ? $delay + $launch : $delay - $capture}]
          if {$name eq "set_output_delay"} { lappend mean_outputs [list $side $capture [dict get $parts ports]] }
        }
        set words [list $name {*}[concat $side $flags]]
        if {[dict get $parts clock] ne ""} { lappend words -clock [format_word [dict get $parts clock]] }
        lappend words [number $delay] [format_word [dict get $parts ports]]
        lappend lines [join $words]
      }
      continue
    }
    set words [list $name]
    foreach argument $arguments { lappend words [format_word $argument] }
    lappend lines [join $words]
    if {$name in {set_max_delay set_min_delay} && "-ignore_clock_latency" in $arguments && "-from" in $arguments
        && "-to" ni $arguments} {
      lappend unlatched $record
    }
  }

  # a path delay that ignores clock latency also ignores the reference register's arrival behind
  # an output delay, which a number cannot, so each such output gets the path delay less the
  # arrival
  foreach record $unlatched {
    lassign $record name arguments
    set side [expr {$name eq "set_max_delay" ? "-max" : "-min"}]
    set from [format_word [lindex $arguments [expr {[lsearch -exact $arguments -from] + 1}]]]
    set value [lindex $arguments [lsearch -regexp $arguments {^-?[0-9.]+$}]]
    set corrected {}
    foreach output $mean_outputs {
      lassign $output output_side capture ports
      if {$output_side ne $side} continue
      lappend corrected "$name [number [expr {$value - $capture}]] -ignore_clock_latency -from $from -to [format_word $ports]"
    }
    if {![llength $corrected]} continue
    lappend lines "" "# $name from $from to each output counted from the mean clock arrival" {*}$corrected
  }
  join $lines \n
}
