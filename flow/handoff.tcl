source [file join [file dirname [info script]] common.tcl]
source $flow_dir/sdc_replay.tcl
read_db $build/final.odb
source $::env(RC_FILE)
set corner $::env(VIEW_CORNER)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
file mkdir $out $work
set ::clock_tree_built 1

# the top's own views, as the partitions' come from views.tcl: the constraints without the ports'
# driving cells, which the parent gives again, and one corner a session
if {$level eq "rfc_top"} {
  set source [open $::env(SDC)]
  set text [read $source]
  close $source
  set filtered [open $work/views_$corner.sdc w]
  foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $filtered $line }
  }
  close $filtered
  read_sdc $work/views_$corner.sdc
  read_spef $build/final.spef
  write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
  if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $work/$level.lef }
}

# rising edge at the register that stands for the mean
proc reference_arrival {clock} {
  set reference [at_mean_arrival $clock]
  set index [lsearch -exact $reference -reference_pin]
  if {$index < 0} { error "no register stands for the mean arrival of $clock" }
  set pin [lindex $reference $index+1]
  with_output_to_variable text { report_arrival -digits 6 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

# the arrivals are taken with the ports' driving cells, which add to every register's clock
# arrival in sign-off too, and after the parasitics, so that the register is the one nearest the
# mean of the routed tree
set arrivals {}
foreach {mode sdc} [list func $::env(SDC) shift $::env(SHIFT_SDC)] {
  read_sdc $sdc
  read_spef $build/final.spef
  set clocks {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set clocks $name [reference_arrival $name]
  }
  dict set arrivals $mode $clocks
  puts "clock arrival, $mode at $corner: $clocks"
}

# each mode's constraints at this corner
set note [list \
  "port delays count from the clock edge at the clock port and include the clock arrival at the" \
  "register nearest the mean arrival of the level's registers at $corner, late for input setup and" \
  "output hold and early for input hold and output setup. Outputs lose the common-path credit that" \
  "a reference pin earns, so these delays are stricter than the level's own by up to that credit."]
foreach {mode sdc} [list func $::env(SDC) shift $::env(SHIFT_SDC)] {
  set file [open $out/${level}_${mode}_$corner.sdc w]
  puts $file [sdc_replay::resolved $sdc [dict get $arrivals $mode] $note]
  close $file
}
