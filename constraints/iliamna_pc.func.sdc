# Iliamna-PC functional mode

set period 7.5
set sample_budget 3.0
set result_budget 3.75
set control_budget 3.0

# Test controls
# Functional operation holds the scan enable low, so the scan multiplexers, the clock gates' test enables and
# the SRAM enable masks stay in their mission state.
set_case_analysis 0 [get_ports scan_en]
# Functional operation keeps the reset synchronizer in the reset path.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] iliamna_pc.common.sdc]
