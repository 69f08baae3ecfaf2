source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set mode $::env(MODE)
set out $::env(OUT)
file mkdir [file dirname $out]
read_mode $::env(SDC)
report_parasitic_annotation

proc ps {value} {
  if {$value eq "INF" || abs($value) > 1e9} { return none }
  format %.1f $value
}

# worst paths
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $out.setup.paths
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $out.hold.paths
puts "worst setup paths, $mode at $corner"
report_checks -path_delay max -group_path_count 3 -format end
puts "worst hold paths, $mode at $corner"
report_checks -path_delay min -group_path_count 3 -format end

# slack at every bank port in each placed context
set banks [dict get $contexts rfc_bank]
set ports {}
set slack {}
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    set port [string range [get_full_name $pin] [string length $bank/] end]
    # the clock port carries no data, and its slack is that of the clock network
    if {$port eq "clk"} continue
    if {$port ni $ports} { lappend ports $port }
    dict set slack $port direction [get_property $pin direction]
    dict set slack $port $bank [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}

set table [open $out.ports.tsv w]
puts $table [join [concat port direction [lmap bank $banks {string cat setup_$bank}] [lmap bank $banks {string cat hold_$bank}]] \t]
set buses {}
foreach port $ports {
  set row [list $port [dict get $slack $port direction]]
  foreach side {0 1} {
    foreach bank $banks { lappend row [ps [lindex [dict get $slack $port $bank] $side]] }
  }
  puts $table [join $row \t]
  dict lappend buses [regsub {\[[0-9]+\]$} $port {}] $port
}
close $table

puts "bank port slack in ps, worst bit of each port, $mode at $corner"
set heading [format "%-16s %-6s %4s |" port dir bits]
foreach side {setup hold} {
  foreach bank $banks { append heading [format " %9s" "$side:[string range $bank end end]"] }
  append heading " |"
}
puts $heading
set failing {}
dict for {bus bits} $buses {
  set line [format "%-16s %-6s %4d |" $bus [dict get $slack [lindex $bits 0] direction] [llength $bits]]
  foreach side {0 1} name {setup hold} {
    foreach bank $banks {
      set worst ""
      foreach bit $bits {
        set value [lindex [dict get $slack $bit $bank] $side]
        if {[ps $value] eq "none"} continue
        if {$worst eq "" || $value < $worst} { set worst $value }
        if {$value < 0} { dict incr failing "$name at $bank" }
      }
      append line [format " %9s" [expr {$worst eq "" ? "none" : [ps $worst]}]]
    }
    append line " |"
  }
  puts $line
}
puts "every bit: $out.ports.tsv"

# verdict
set faults $flat_faults
if {$setup < 0} { lappend faults "setup slack [ps $setup] ps in $mode at $corner" }
if {$hold < 0} { lappend faults "hold slack [ps $hold] ps in $mode at $corner" }
dict for {where count} $failing { lappend faults "$count bank port bits fail $where" }
puts [format "flat %s %s: setup %s ps, hold %s ps" $mode $corner [ps $setup] [ps $hold]]
foreach fault $faults { puts "FAULT $fault" }
if {[llength $faults]} { error "flat timing, $mode at $corner: [llength $faults] faults" }
puts "flat timing, $mode at $corner: met"
