# Timing model at one corner

source [file join [file dirname [file normalize [info script]]] backend_setup.tcl]

# Load one corner alone
# With both corners loaded, the fast model would take the slow corner's clock-to-output.
set corner $::env(MODEL_CORNER)
load_stage $stage_dir/10_final.odb [list $corner]
set design [[ord::get_db_block] getName]
read_spef $stage_dir/${design}_$corner.spef

# Read the hand-off constraints without the driving cells
# write_timing_model counts the clock port's driving cell into every arc, which would hide hold at the top.
set model_sdc $stage_dir/views/${design}_model.sdc
file mkdir [file dirname $model_sdc]
set source [open $stage_dir/$design.sdc]
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# The model includes the source latency, which the top gives
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $stage_dir/views/${design}_$corner.lib
progress "wrote the $corner timing model"
