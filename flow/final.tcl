source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/modes.tcl
set ::clock_tree_built 1
load_stage eco
route_settings

# the database and the DEF come before extraction, which drops the router's patches
set fillers {}
foreach flavour {R L SL} { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
save_stage final
write_def $build/final.def
write_verilog -remove_cells [concat [list $tap_cell] $fillers] $build/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef

# constraints over the extracted wires, as sign-off reads them
read_spef $build/final.spef
read_both_modes
read_extracted $build/final.spef

report_stage final
report_clock_skew > $build/reports/final.skew
set hook $flow_dir/$level/final_hook.tcl
if {[file exists $hook]} { source $hook }
report_modes final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final.limits
