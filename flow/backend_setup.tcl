# Back-end session setup

# Views by corner
# The SRAM's fast view is characterized at -55 C and the cells' at -40 C, both the kit's fast corner.
set corner_libs [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)]

# Clock wires
# Clock nets route on Metal4 and Metal5, whose resistance is about a quarter of Metal2's, so the long trunk and
# the upper tree levels stay fast. Estimates before routing use Metal4.
set clock_layers Metal4-Metal5

set stage_dir $::env(STAGE_DIR)
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $::env(FLOW_THREADS)
set stage_start [clock seconds]

# Print a step with the minutes spent so far
proc progress {message} {
    set minutes [expr {([clock seconds] - $::stage_start) / 60.0}]
    puts [format "PROGRESS %6.1f min  %s" $minutes $message]
}

# Read the views of the given corners and a database
proc load_stage {odb corners} {
    set ::stage_corners $corners
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $::corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer Metal4
    progress "read [file tail $odb] with corners $corners"
}

# Read the flow constraints with the port budgets against the built tree
proc read_built_constraints {} {
    set ::clock_tree_built 1
    source $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# Worst setup and hold slack and setup TNS at each corner
proc report_corner_slack {label} {
    foreach corner $::stage_corners {
        set setup [sta::worst_slack -scene $corner -max]
        set hold [sta::worst_slack -scene $corner -min]
        set tns [sta::total_negative_slack -scene $corner -max]
        puts [format "SLACK %-12s %-4s setup %7.3f ns  hold %7.3f ns  setup TNS %9.3f ns" \
            $label $corner $setup $hold $tns]
    }
}

# Routing layers and reserves of the global route, the routing session and the ECO
# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve. Nothing routes above Metal5.
# The derivative keeps less on Metal2 (METAL2_RESERVE): its corridors beside the south pairs carry every
# vertical wire into both pin channels, and 0.65 left them 169 overflows short on Metal4. METAL3_RESERVE is the
# same for both designs.
proc set_routing_reserves {} {
    set_routing_layers -signal Metal2-Metal5 -clock $::clock_layers
    set_global_routing_layer_adjustment Metal2 $::env(METAL2_RESERVE)
    set_global_routing_layer_adjustment Metal3 $::env(METAL3_RESERVE)
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# Write a database and say so
proc save_stage {name} {
    write_db $::stage_dir/$name
    progress "wrote $name"
}
