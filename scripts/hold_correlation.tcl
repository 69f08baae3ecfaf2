source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/modes.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set out $::env(OUT)
file mkdir [file dirname $out]
set started [clock seconds]

# parasitics as the stage saw them, extracted on the final database and estimated before it
set ::clock_tree_built 1
switch $stage {
  final {
    read_db $build/final.odb
    source $::env(RC_FILE)
    route_settings
    read_spef $build/final.spef
    read_both_modes
    read_extracted $build/final.spef
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      error "no annotation report of $build/final.spef"
    }
    puts "unannotated drivers: $unannotated"
  }
  repair {
    load_stage repair
    route_settings
    estimate_parasitics -placement
    read_both_modes
    estimate_parasitics -placement
  }
  groute {
    load_stage groute
    route_settings

    # the estimate needs the route guides, which the database may not keep
    if {[catch { estimate_parasitics -global_routing } message]} {
      error "no global route estimate on $build/groute.odb: $message"
    }
    read_both_modes
    estimate_parasitics -global_routing
  }
  default { error "unknown stage $stage" }
}
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# ends that a hold buffer drives
set block [ord::get_db_block]
set padded {}
set buffers 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr buffers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach pin [get_fanout -from [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -endpoints_only] {
      dict set padded [get_full_name $pin] 1
    }
  }
}

# worst hold slack of every end, each scene on its own
set file [open $out w]
puts $file [join {level stage mode corner endpoint slack_ps startpoint padded} \t]
foreach {mode corner scene} {func SS SS func FF FF shift SS SS_shift shift FF FF_shift} {
  set ends 0
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    puts $file [join [list $level $stage $mode $corner $end [format %.2f $slack] $start [dict exists $padded $end]] \t]
    incr ends
  }
  puts "$level $stage $mode $corner: $ends ends"
}
close $file
puts "hold buffers: $buffers, padded ends: [dict size $padded]"
puts "hold slacks of $level at $stage: $out, took [expr {[clock seconds] - $started}] s"
