set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
foreach lef $::env(LEF_FILES) { read_lef $lef }
set_dont_use $::env(DONT_USE)

# registers stay by name, uninverted, so that sign-off and eqcheck can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} { set blackboxes $::env(SYNTH_BLACKBOXES) }
foreach box $blackboxes { read_rtl -blackbox $box }
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates come only from the wrapper, and stay even where always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort high -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
