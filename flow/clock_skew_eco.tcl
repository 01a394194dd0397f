# Clock skew on the routed layout: delay buffers behind the chosen clock gates
#
# The derivative's routed layout after the ECO missed setup by 0.102 ns on nine paths from the sequencer's
# slot_wait registers to the stage-one butterfly registers, while every path that the butterfly registers
# launch kept +0.22 ns at the slow corner and every hold path into them +0.27 ns at the fast corner. Its
# clock tree takes no skew buffers behind the butterfly gates (CLOCK_SKEW_STAGES), since the best earlier
# layout put them over the insertion limit of 2.7 ns. Buffers between a butterfly gate copy and its branch
# move its registers' edge later. One sg13g2_buf_4 gained only 0.044 ns (-0.058 ns), since it also unloaded
# the gate, whose delay fell from 0.22 to 0.16 ns, and the branch root, whose input slew improved; two are
# placed (SKEW_BUFFERS). Two buffers behind all eight copies passed setup (+0.034 ns) but moved the copy
# whose registers were already clocked latest (u_gate, 2.48 ns) to 2.68 ns, 0.675 ns after the earliest
# sink, over the skew limit of 0.6 ns. SKEW_GATES therefore lists the gates by name (glob patterns, any of
# which may match): at the slow corner the registers of copies 2 to 7 arrive at 2.16 to 2.22 ns and hold
# the failing paths (-0.102 to +0.013 ns), those of u_gate and copy 1 at 2.39 to 2.48 ns with +0.17 ns.
# Every pattern must match a gate. Only the new buffers and their nets are placed and routed; the stage
# stops where the detailed route leaves a violation or a net open.

source [file join [file dirname [file normalize [info script]]] backend_setup.tcl]

set input_odb $::env(SKEW_INPUT_ODB)
set patterns $::env(SKEW_GATES)
set matched [dict create]
set buffers $::env(SKEW_BUFFERS)
set delay_cell sg13g2_buf_4
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

load_stage $input_odb {slow fast}
set block [ord::get_db_block]
read_built_constraints
set_routing_reserves

remove_fillers
global_route -start_incremental
set changed {}
set added {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set hit 0
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            dict incr matched $pattern
            set hit 1
        }
    }
    if {!$hit} {
        continue
    }
    set gclk [$inst findITerm GCLK]
    set net [$gclk getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [$gclk getAvgXY] found x y
    lappend changed $net
    for {set stage 0} {$stage < $buffers} {incr stage} {
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $delay_cell \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name [$inst getName]_eco_skew_$stage -net_name [$inst getName]_eco_skew_net_$stage]
        set buffer_inst [$block findInst [get_full_name $buffer]]
        lappend added $buffer_inst
        set net [[$buffer_inst findITerm X] getNet]
        lappend changed $net
        puts "SKEW buffer [$buffer_inst getName] behind [$inst getName]"
    }
}
foreach pattern $patterns {
    if {![dict exists $matched $pattern]} {
        error "no clock gate matches $pattern"
    }
}
if {[llength $added] == 0} {
    error "no clock gate matches $patterns"
}

# Legalize only the new buffers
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
foreach inst $added {
    puts "SKEW [$inst getName] at [$inst getLocation]"
}

# Route the changed nets again
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $report_dir/skew_global_route_congestion.rpt -verbose
detailed_route -output_drc $report_dir/skew_route_drc.rpt -output_maze $report_dir/skew_route_maze.log -verbose 1
filler_placement $fill_cells
check_placement
global_connect

set antenna_count [check_antennas -report_file $report_dir/skew_route_antennas.rpt]
set report [open $report_dir/skew_route_drc.rpt]
set drc_count [regexp -all {violation type} [read $report]]
close $report
set routed [design_is_routed]
puts "SKEW [llength $added] buffers: drc violations $drc_count, antenna violations $antenna_count, all nets routed $routed"
if {$drc_count > 0 || $antenna_count > 0 || !$routed} {
    error "the skew buffers' route ends with $drc_count violations and $antenna_count antenna violations"
}
save_stage 9_skew.odb
progress "done"
