source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/corners.tcl
set stage groute
if {[info exists ::env(TIMING_STAGE)]} { set stage $::env(TIMING_STAGE) }
set ::clock_tree_built 1
load_stage $stage
route_settings
read_sdc $::env(SDC)
estimate_parasitics -global_routing
set block [ord::get_db_block]

# each bank's crossbar group, both ways, by the bank's own pins: worst setup at SS and hold at
# SS and FF, the repeaters of the top on those nets and the slowest transition at either end
proc worst {side scene pins} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene -through $pins -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { return none }
  format %.1f [get_property $path slack]
}

# delay of the top's wire and repeaters on the worst setup path, from pin to pin of the partitions
proc top_delay {pins} {
  set path [lindex [find_timing_paths -path_delay max -scenes SS -through $pins -group_path_count 1 -sort_by_slack] 0]
  set arrivals {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { lappend arrivals [get_property $point arrival] }
  }
  format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals end-1]}]
}
puts [format "%-8s %-9s %6s %9s %9s %9s %9s %10s %8s" bank direction nets "setup SS" "top wire" "hold SS" "hold FF" repeaters "slew ps"]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  foreach {direction pattern} {lookup {lookup_valid lookup_core* lookup_tag* lookup_ref* lookup_x* lookup_y* rsp_credit}
                               response {rsp_valid rsp_core* rsp_data* lookup_credit}} {
    set pins {}
    foreach name $pattern { lappend pins {*}[get_pins $bank/$name] }
    set repeaters 0
    set slew 0.0
    foreach pin $pins {
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      set stack [list $net]
      set seen {}
      while {[llength $stack]} {
        set stack [lassign $stack current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set slew [expr {max($slew, [get_property [get_pins $name] slew_max])}]
            continue
          }
          if {![$iterm isInputSignal]} continue
          incr repeaters
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend stack [$other getNet] }
          }
        }
      }
    }
    puts [format "%-8s %-9s %6d %9s %9s %9s %9s %10d %8.1f" $bank $direction [llength $pins] \
      [worst max SS $pins] [top_delay $pins] [worst min SS $pins] [worst min FF $pins] $repeaters $slew]
  }
}
