# Window power at one corner

# Run by check_stalled_power.py: sta -no_init -exit scripts/stalled_power.tcl
# Environment: POWER_LIBERTY (list), POWER_NETLIST, POWER_SDC, POWER_SPEF (may be empty), POWER_VCD,
# POWER_SCOPE, POWER_TOP.

foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "stalled_power: parasitics from $::env(POWER_SPEF)"
}

# Activity of the window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# Power by group
report_power -digits 6
