# Global routing and repair

source [file join [file dirname [file normalize [info script]]] backend_setup.tcl]

load_stage $::env(STAGE_DIR)/7_cts.odb {slow fast}
estimate_parasitics -placement
read_built_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
report_corner_slack tree

# Routing layers and reserves
set_routing_reserves

# Route globally
pin_access
global_route -congestion_report_file $report_dir/global_route_congestion.rpt -verbose
progress "global route done"
estimate_parasitics -global_routing
report_corner_slack global

# Repair what the routed estimates break
# Each repair is followed by a fresh global route, which takes about a minute here: the incremental router
# stopped on congestion (GRT-0116) after the hold buffers of a first run.
# Nets that reach a memory strip's pins detour around the strip, and global routing saw only about half of
# their extracted wire, so slew and capacitance are repaired to half of their limits here.
puts "REPAIR [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
repair_design -slew_margin 50 -cap_margin 50
detailed_placement
global_route -congestion_report_file $report_dir/global_route_congestion_design.rpt
estimate_parasitics -global_routing

# Hold keeps 0.1 ns in hand, since routed SRAM data inputs lost that much to extraction.
set hold_margin 0.1
set worst_setup [tcl::mathfunc::min {*}[lmap corner $stage_corners {sta::worst_slack -scene $corner -max}]]
set worst_hold [tcl::mathfunc::min {*}[lmap corner $stage_corners {sta::worst_slack -scene $corner -min}]]
if {$worst_setup < 0.0 || $worst_hold < $hold_margin} {
    puts [format "REPAIR setup %.3f ns, hold %.3f ns" $worst_setup $worst_hold]
    repair_timing -setup_margin 0.0 -hold_margin $hold_margin -verbose
    detailed_placement
    global_route -congestion_report_file $report_dir/global_route_congestion_timing.rpt -verbose
    estimate_parasitics -global_routing
}
report_corner_slack global_repaired
save_stage 8_global_repair.odb
