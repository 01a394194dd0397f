# Hand-off constraints of one mode

source [file join [file dirname [file normalize [info script]]] backend_setup.tcl]

# Load both corners, so that the reference register of the port budgets suits each
load_stage $stage_dir/10_final.odb {slow fast}
set design [[ord::get_db_block] getName]
foreach corner $stage_corners {
    read_spef -corner $corner $stage_dir/${design}_$corner.spef
}

# Resolve the mode's constraints against the built tree
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(MODE_SDC_OUT)
progress "wrote [file tail $::env(MODE_SDC_OUT)]"
