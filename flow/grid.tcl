# Iliamna-PC power grid

source $::env(FLOW_DIR)/views.tcl
read_db $::env(STAGE_DIR)/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: cell rails and the block's supply pins
# TopMetal1 straps run north to south and are the block's pins; the 6 um straps keep 31.8 um between them,
# well over the 5 um that lines wider than 5 um need. TopMetal2 stays empty for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 31.8 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grid: Metal5 straps across the SRAMs' Metal4 supply pins
# The 20 um pitch puts at least two straps of each net over the 47 um VDD! segment and the 83 um VDDARRAY!
# segment in either orientation.
define_pdn_grid -name memories -macro -cells $::env(SRAM_NAME) -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

write_db $::env(STAGE_DIR)/3_grid.odb
