# Iliamna-PC scan shift mode

set period 40.0
set sample_budget 10.0
set result_budget 10.0
set control_budget 10.0

# Test controls
# Scan shift holds the scan enable high, so every scan flop takes its scan input, every clock gate is open and
# every SRAM is idle.
set_case_analysis 1 [get_ports scan_en]
# Scan shift runs in test mode, where the tester drives the reset pins directly and the synchronizer is bypassed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] iliamna_pc.common.sdc]
