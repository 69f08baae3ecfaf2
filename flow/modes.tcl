# both modes at once: the functional constraints take the place of the first mode and keep its
# scenes SS and FF, and the shift mode gets scenes of its own, so that each repair sees the scan and
# reset paths of the shift mode under that mode's exceptions alone
set mode_scenes {SS FF SS_shift FF_shift}

proc read_both_modes {} {
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  define_scene SS_shift -mode shift -liberty $::env(LIB_SLOW)
  define_scene FF_shift -mode shift -liberty $::env(LIB_FAST)
  set_mode func
}

# worst setup and hold slack of each scene, to the log and a report
proc report_modes {stage} {
  set figures [list stage $stage]
  foreach scene $::mode_scenes {
    foreach {name side} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
      lappend figures ${name}_$scene [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    report_checks -path_delay min -scenes $scene -group_path_count 10 -format full_clock_expanded > $::build/reports/$stage.hold_$scene
  }
  puts "modes: $figures"
  set file [open $::build/reports/$stage.modes w]
  puts $file $figures
  close $file
}

# extracted wires for every scene, each read on its own as sign-off reads them
proc read_extracted {spef} {
  foreach scene $::mode_scenes { read_spef -corner $scene $spef }
}
