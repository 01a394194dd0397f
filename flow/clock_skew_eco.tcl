# Clock skew on the routed layout

source [file join [file dirname [file normalize [info script]]] backend_setup.tcl]

set input_odb $::env(SKEW_INPUT_ODB)
set latency_limit $::env(CLOCK_LATENCY_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Delay cells by delay at the slow corner with one gate's clock pin and a short wire as load
set delay_cells {sg13g2_buf_2 0.14 sg13g2_dlygate4sd1_1 0.24 sg13g2_dlygate4sd2_1 0.32}

# Margins
# The insertion and skew limits keep 0.05 ns in hand for the reroute, and a delayed branch's registers keep
# that much of their launched paths' slack. Hold at the fast corner loses about half the cell's slow delay,
# and keeps the flow's hold margin of 0.03 ns beyond it.
set limit_margin 0.05
set slack_margin 0.05
set hold_margin 0.03

# Extract the routed layout in a session of its own, as the ECO does
load_stage $input_odb {slow fast}
set block [ord::get_db_block]
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set prefix $stage_dir/skew_extract
exec env ECO_EXTRACT_ODB=$input_odb ECO_EXTRACT_PREFIX=$prefix $openroad -exit -no_init \
    -threads $::env(FLOW_THREADS) -log $report_dir/skew_extract.log $::env(FLOW_DIR)/eco.tcl >@ stdout 2>@ stderr
foreach corner $stage_corners {
    read_spef -corner $corner ${prefix}_$corner.spef
}
read_built_constraints
set_routing_reserves
report_corner_slack routed

# Registers and macro pins below a clock net, through buffers and delay cells
proc clock_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set output [$inst findITerm X]
            if {![[$inst getMaster] isBlock] && $output ne "NULL"} {
                lappend pending [$output getNet]
            } else {
                lappend sinks $term
            }
        }
    }
    return $sinks
}

# Worst setup or hold slack of a pin over both corners, or a large number where it has none
proc pin_slack {pin property} {
    set slack [get_property $pin $property]
    return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# Instance name without escapes
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Late arrival of every clock sink at the slow corner
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
        dict set arrivals [plain [get_full_name $pin]] $arrival
    }
}
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "SKEW sinks %.3f to %.3f ns" $earliest $latest]

# Choose the drivers of clock pins whose slew is too high
# Sign-off holds clock pins to 150 ps at the typical corner, and the kit's transition tables run about 1.54
# times slower at the slow corner, so a pin over 200 ps there has little margin. Routing round a memory strip
# gave three registers in a pin channel 170 ps at the typical corner on the first layout with the small tree.
# A buffer driving them takes the next drive strength; a clock gate that drives them directly gets a buf_4
# beside it.
set slew_limit 0.20
set upsizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set slow_drivers [dict create]
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew] || $slew <= $slew_limit} {
        continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [[$net getFirstOutput] getInst]
    dict set slow_drivers [$driver getName] $driver
    puts [format "SKEW slew %.3f ns at %s, driven by %s (%s)" $slew [get_full_name $pin] [$driver getName] \
        [[$driver getMaster] getName]]
}
puts "SKEW [dict size $slow_drivers] clock drivers over $slew_limit ns of slew at the slow corner"

# Choose the gates whose registers end paths that miss setup
# A gate qualifies where every register below it launches paths with more slack than the shift needs, holds
# with more than the shift at the fast corner, and the shifted branch stays within the insertion and skew
# limits. The shift is the smallest delay cell that covers the worst miss.
set setup_misses [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max 0.0] {
    regsub {/[^/]*$} [plain [get_full_name [$path pin]]] {} name
    dict set setup_misses $name [sta::time_sta_ui [$path slack]]
}
puts "SKEW [dict size $setup_misses] registers end paths that miss setup at the slow corner"
set chosen {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set gclk [$inst findITerm GCLK]
    if {[$gclk getNet] eq "NULL"} {
        continue
    }
    set sinks [clock_sinks [$gclk getNet]]
    set miss 0.0
    foreach term $sinks {
        set name [plain [[$term getInst] getName]]
        if {[dict exists $setup_misses $name]} {
            set miss [expr {min($miss, [dict get $setup_misses $name])}]
        }
    }
    if {$miss >= 0.0} {
        continue
    }
    set cell ""
    foreach {master delay} $delay_cells {
        if {$delay >= -$miss} {
            set cell $master
            break
        }
    }
    if {$cell eq ""} {
        lassign [lrange $delay_cells end-1 end] cell delay
    }
    set launch 1e9
    set hold 1e9
    set branch_latest 0.0
    foreach term $sinks {
        set inst_name [[$term getInst] getName]
        if {[[[$term getInst] getMaster] isBlock]} {
            continue
        }
        set launch [expr {min($launch, [pin_slack [get_pins $inst_name/Q] slack_max])}]
        foreach data {D SCD SCE} {
            set pin [get_pins -quiet $inst_name/$data]
            if {$pin ne ""} {
                set hold [expr {min($hold, [pin_slack $pin slack_min])}]
            }
        }
        set clock_pin [plain $inst_name]/[[$term getMTerm] getName]
        if {[dict exists $arrivals $clock_pin]} {
            set branch_latest [expr {max($branch_latest, [dict get $arrivals $clock_pin])}]
        }
    }
    set hold [expr {min($hold, [pin_slack [get_pins [$inst getName]/GATE] slack_min])}]
    set verdict chosen
    if {$launch < $delay + $slack_margin} {
        set verdict "launch slack [format %.3f $launch] ns"
    } elseif {$hold < $delay / 2.0 + $hold_margin} {
        set verdict "hold slack [format %.3f $hold] ns"
    } elseif {$branch_latest + $delay > $latency_limit - $limit_margin} {
        set verdict "insertion [format %.3f [expr {$branch_latest + $delay}]] ns"
    } elseif {$branch_latest + $delay - $earliest > $skew_limit - $limit_margin} {
        set verdict "skew [format %.3f [expr {$branch_latest + $delay - $earliest}]] ns"
    }
    puts [format "SKEW %-55s %3d sinks, setup %+.3f, launch %+.3f, hold %+.3f, latest %.3f ns, %s: %s" \
        [$inst getName] [llength $sinks] $miss $launch $hold $branch_latest $cell $verdict]
    if {$verdict eq "chosen"} {
        lappend chosen [list $inst $cell]
    }
}

# Strengthen the slow clock drivers, and put each chosen gate's delay cell ahead of its clock input, placed and
# routed alone
# Behind the gate the cell also unloads the gate, and one buf_2 there moved the registers 0.035 ns instead of
# its 0.14 ns. Ahead of the gate it delays the gate's own enable check as well, whose hold is judged below.
if {[llength $chosen] > 0 || [dict size $slow_drivers] > 0} {
    remove_fillers
    global_route -start_incremental
    set changed {}
    set added {}
    dict for {name driver} $slow_drivers {
        set master [[$driver getMaster] getName]
        if {[dict exists $upsizes $master]} {
            $driver swapMaster [[ord::get_db] findMaster [dict get $upsizes $master]]
            lappend added $driver
            lappend changed [[$driver findITerm A] getNet] [[$driver findITerm X] getNet]
            puts "SKEW $name from $master to [dict get $upsizes $master]"
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set gclk [$driver findITerm GCLK]
            set net [$gclk getNet]
            lassign [$gclk getAvgXY] found x y
            set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 \
                -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] \
                    [expr {$y / double([$block getDbUnitsPerMicron])}]] \
                -buffer_name ${name}_clk_eco_slew -net_name ${name}_clk_eco_slew_net]
            set buffer_inst [$block findInst [get_full_name $buffer]]
            lappend added $buffer_inst
            lappend changed $net [[$buffer_inst findITerm X] getNet]
            puts "SKEW buf_4 behind $name"
        } else {
            error "no stronger cell for clock driver $name ($master)"
        }
    }
    foreach entry $chosen {
        lassign $entry inst cell
        set clock_input [$inst findITerm CLK]
        set net [$clock_input getNet]
        lassign [$clock_input getAvgXY] found x y
        set buffer [insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins [$inst getName]/CLK] \
            -buffer_cell $cell -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] \
                [expr {$y / double([$block getDbUnitsPerMicron])}]] \
            -buffer_name [$inst getName]_clkpad_eco -net_name [$inst getName]_clkpad_eco_net]
        set buffer_inst [$block findInst [get_full_name $buffer]]
        lappend added $buffer_inst
        lappend changed $net [[$buffer_inst findITerm X] getNet]
    }

    # Legalize only the new cells
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Route the changed nets again
    foreach net $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/skew_global_route_congestion.rpt -verbose
    set route_options [list -output_drc $report_dir/skew_route_drc.rpt -output_maze $report_dir/skew_route_maze.log \
        -verbose 1]
    detailed_route {*}$route_options

    # Repair antennas that the new wires break, as the ECO does
    set antenna_rounds 0
    while {[check_antennas] > 0 && $antenna_rounds < 3} {
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        detailed_route {*}$route_options
        incr antenna_rounds
        progress "antenna round $antenna_rounds done"
    }
    filler_placement $fill_cells
    check_placement
    global_connect

    set antenna_count [check_antennas -report_file $report_dir/skew_route_antennas.rpt]
    set report [open $report_dir/skew_route_drc.rpt]
    set drc_count [regexp -all {violation type} [read $report]]
    close $report
    set routed [design_is_routed]
    puts "SKEW [llength $added] cells placed or resized: drc violations $drc_count, antenna violations $antenna_count, all nets routed $routed"
    if {$drc_count > 0 || $antenna_count > 0 || !$routed} {
        error "the skew cells' route ends with $drc_count violations and $antenna_count antenna violations"
    }
} else {
    puts "SKEW no clock driver is too slow and no clock gate qualifies; the layout is unchanged"
}
save_stage 9_skew.odb
progress "done"
