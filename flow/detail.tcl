# Iliamna-PC detailed placement

source $::env(FLOW_DIR)/views.tcl
read_db $::env(STAGE_DIR)/5_repair.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(STAGE_DIR)/6_placed.odb

# Report the placed design
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
