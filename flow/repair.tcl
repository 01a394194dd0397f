# Iliamna-PC timing repair after placement

source $::env(FLOW_DIR)/views.tcl
read_db $::env(STAGE_DIR)/4_global_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $::env(DONT_USE_CELLS)

# Give the constant pins tie cells beside them, then share each among up to eight neighbours
repair_tie_fanout -separation 2.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2.0 sg13g2_tiehi/L_HI
source $::env(FLOW_DIR)/tie_sharing.tcl
detailed_placement
estimate_parasitics -placement

# Buffer the ports, so that no port meets logic directly
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement

# Fix slew, capacitance and fanout
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# Setup at the slow corner
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Remove strings of rebuffer cells, and repair those paths by sizing
source $::env(FLOW_DIR)/rebuffer_strings.tcl
if {[remove_rebuffer_strings] > 0} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering
}

# Hold at both corners
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

write_db $::env(STAGE_DIR)/5_repair.odb
report_worst_slack -max
report_worst_slack -min
