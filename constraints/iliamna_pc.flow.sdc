# Iliamna-PC implementation constraints

# Implementation runs at the functional period with scan_en and test_mode left free, so that timing repair sees
# the shift paths (hold) and the test-mode reset path beside the functional ones. Sign-off reads the mode files.
set period 7.5
set sample_budget 3.0
set result_budget 3.75
set control_budget 3.0

source [file join [file dirname [file normalize [info script]]] iliamna_pc.common.sdc]

# Test controls
# scan_en and test_mode are constant in functional operation and change only between shift cycles of 40 ns, so
# their paths get five functional periods here instead of one.
set_multicycle_path 5 -setup -from [get_ports {scan_en test_mode}]
# The hold check of those paths stays at the launching edge.
set_multicycle_path 4 -hold -from [get_ports {scan_en test_mode}]
# In test mode rst_n reaches every reset pin through the bypass; that path, like the shift clock, has 40 ns.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
