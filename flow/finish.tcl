# Final database, netlist, parasitics and constraints

source [file join [file dirname [file normalize [info script]]] backend_setup.tcl]

# The routed layout after its repair, or as routed where no input is named
set finish_input [expr {[info exists ::env(FINISH_INPUT_ODB)] ? $::env(FINISH_INPUT_ODB) : "$::env(STAGE_DIR)/9_route.odb"}]
load_stage $finish_input {slow fast}
set design [[ord::get_db_block] getName]

# Connect the supplies of every added cell
global_connect
save_stage 10_final.odb
write_def $stage_dir/10_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $stage_dir/10_final.v
progress "wrote the DEF and the netlist"

# Extract parasitics with the platform's rules
# The rules are nominal. The slow corner takes 12% more capacitance and the fast corner 12% less, the spread
# that the kit's maximum and minimum extraction give.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
progress "extracted parasitics"
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $stage_dir/${design}_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $stage_dir/${design}_fast.spef
progress "wrote the slow and fast parasitics"

# Time the extracted layout
foreach corner $stage_corners {
    read_spef -corner $corner $stage_dir/${design}_$corner.spef
}
read_built_constraints
report_corner_slack final
report_checks -path_delay max -scenes slow -format full_clock_expanded > $report_dir/final_setup_slow.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded > $report_dir/final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_design_area

# Hand-off constraints and abstract
write_sdc -no_timestamp $stage_dir/$design.sdc
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
progress "wrote the constraints and the abstract"
