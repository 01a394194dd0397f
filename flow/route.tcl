# Routing

source [file join [file dirname [file normalize [info script]]] backend_setup.tcl]

load_stage $::env(STAGE_DIR)/8_global_repair.odb {slow fast}
estimate_parasitics -placement
read_built_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Routing layers and reserves
set_routing_reserves

# Remove strings of rebuffer cells
# The repair at global route can leave strings too. They go in this session, before it routes anything,
# because remove_buffers crashed in the global router's net removal (signal 11 in
# grt::GlobalRouter::removeNet) once the nets had global routes.
source $::env(FLOW_DIR)/rebuffer_strings.tcl
set strings [remove_rebuffer_strings]
detailed_placement

# Route globally, and repair the paths that held strings by sizing
# The setup repair keeps every buffer: removing one merges its two nets into one that has no global route yet,
# and the estimate judged such a net too short. On the layout of release 1.1 it took out a placement buffer
# beside an sg13g2_o21ai_1, whose merged net then had 24 fF by estimate and 37 fF once routed again (136 um to
# its far load), and the worst path read -0.349 ns instead of -0.039 ns at the second global route. Keeping the
# buffers, it read -0.076 ns there.
set hold_margin 0.1
pin_access
global_route -congestion_report_file $report_dir/global_route_congestion_final.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack global_strings_removed
if {$strings > 0} {
    repair_timing -setup -setup_margin 0.0 -skip_buffering -skip_buffer_removal
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -congestion_report_file $report_dir/global_route_congestion_strings_repaired.rpt
    estimate_parasitics -global_routing
}
report_corner_slack global_repaired
progress "repair at global route done"

# Protect long nets against antenna violations
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $report_dir/global_route_antennas.rpt
progress "antennas repaired at global route"

# Fill the rows before detailed routing
# Plain fill cells only, since the decap cells break the Metal1 spacing rule next to some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement
global_connect
save_stage 8_global_route.odb

# Route in detail
set route_options [list -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log -verbose 1]
detailed_route {*}$route_options
progress "detailed route done"

# Repair antennas that the detailed wires still break, and route again
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_options
    incr rounds
    progress "antenna round $rounds done"
}

# Checks
set antenna_count [check_antennas -report_file $report_dir/route_antennas.rpt]
set report [open $report_dir/route_drc.rpt]
set drc_count [regexp -all {violation type} [read $report]]
close $report
puts "ROUTE drc violations $drc_count, antenna violations $antenna_count"
if {![design_is_routed]} {
    error "some nets are not routed"
}
check_placement
report_design_area
save_stage 9_route.odb
