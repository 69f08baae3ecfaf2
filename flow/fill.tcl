source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1
load_stage antenna

# every gap in the rows is filled, as the rule deck expects; each threshold flavour needs fillers of
# its own beside it
set fillers {}
foreach flavour {R L SL} { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
filler_placement $fillers
global_connect
check_placement -verbose

save_stage fill
