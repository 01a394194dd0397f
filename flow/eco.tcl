# Engineering change on the routed layout

# Repairs the slew, capacitance, fanout, setup and hold misses that the extracted wires show after routing,
# and moves nothing else: only new and resized cells are legalized, and only the nets whose pins changed or
# moved lose their wires and are routed again.

set eco_script [file normalize [info script]]
source [file join [file dirname $eco_script] backend_setup.tcl]

set eco_input [expr {[info exists ::env(ECO_INPUT_ODB)] ? $::env(ECO_INPUT_ODB) : "$stage_dir/9_route.odb"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT_ODB)] ? $::env(ECO_OUTPUT_ODB) : "9_eco.odb"}]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp

# Margins
# Slew and capacitance keep a fifth in hand for the antenna diodes and reroutes that follow the repair. Setup
# and hold keep a little, since the estimates on the changed nets differ from the extracted wires.
set slew_margin 20
set cap_margin 20
set setup_margin 0.03
set hold_margin 0.03

# Extraction
# The rules are nominal; the slow corner takes 12% more capacitance and the fast corner 12% less, as in the
# final stage. Extraction reorders the wires of the database it reads, which the detailed router then refuses
# (DRT-1010, non-orthogonal wires), so it runs in a session of its own on a written database.
if {[info exists ::env(ECO_EXTRACT_ODB)]} {
    read_db $::env(ECO_EXTRACT_ODB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
    write_spef $::env(ECO_EXTRACT_PREFIX)_slow.spef
    adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
    write_spef $::env(ECO_EXTRACT_PREFIX)_fast.spef
    exit 0
}

# Extract a database in a second session and read its parasitics at each corner
proc extract_corners {odb tag} {
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    set prefix $::stage_dir/eco_${tag}
    exec env ECO_EXTRACT_ODB=$odb ECO_EXTRACT_PREFIX=$prefix $openroad -exit -no_init \
        -threads $::env(FLOW_THREADS) -log $::report_dir/eco_extract_$tag.log $::eco_script >@ stdout 2>@ stderr
    foreach corner $::stage_corners {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
    progress "extracted and read the $tag parasitics"
}

load_stage $eco_input {slow fast}
set block [ord::get_db_block]
set design [$block getName]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Routing layers and reserves, as in the routing stage
set_routing_layers -signal Metal2-Metal5 -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

proc is_diode {inst} {
    return [string equal [[$inst getMaster] getName] $::diode_cell]
}

# Violators of one check at one corner, as {pin ...}, from OpenSTA's report
proc violators {check corner} {
    set file $::report_dir/eco_violators.tmp
    report_check_types -$check -violators -scenes $corner > $file
    set stream [open $file]
    set names {}
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(\S+)\s+.*VIOLATED} $line -> name]} {
            lappend names $name
        }
    }
    close $stream
    file delete $file
    return $names
}

# Loads of a driver pin or input port other than antenna diodes
proc signal_fanout {name} {
    if {[string first / $name] >= 0} {
        set net [$::block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
    } else {
        set net [[$::block findBTerm $name] getNet]
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            incr loads
        }
    }
    return $loads
}

# Slew, capacitance and fanout violators and slack at each corner; fanout also without the antenna diodes,
# which sign-off leaves aside
proc report_electrical {label} {
    foreach corner $::stage_corners {
        set slew [llength [violators max_slew $corner]]
        set cap [llength [violators max_capacitance $corner]]
        set fanout_pins [violators max_fanout $corner]
        set signal 0
        foreach pin $fanout_pins {
            if {[signal_fanout $pin] > 8} {
                incr signal
            }
        }
        puts [format "ELECTRICAL %-8s %-4s slew %3d  cap %3d  fanout %3d (%d without antenna diodes)" \
            $label $corner $slew $cap [llength $fanout_pins] $signal]
    }
    report_corner_slack $label
}

# Wire capacitance of a net in fF at a corner
proc net_wire_cap {net corner} {
    return [expr {1e15 * [$net wire_capacitance [sta::find_scene $corner] max]}]
}

# Driver, wire and diodes of each net whose loads break the slew limit
proc report_slow_nets {corner} {
    set seen {}
    foreach name [violators max_slew $corner] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set net_name [get_full_name $net]
        if {[lsearch -exact $seen $net_name] >= 0} {
            continue
        }
        lappend seen $net_name
        set db_net [$::block findNet $net_name]
        set driver ""
        set diodes 0
        set loads 0
        set xs {}
        set ys {}
        foreach iterm [$db_net getITerms] {
            set inst [$iterm getInst]
            if {[is_diode $inst]} {
                incr diodes
                continue
            }
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
            if {[$iterm isOutputSignal]} {
                set driver "[$inst getName] ([[$inst getMaster] getName])"
            } else {
                incr loads
            }
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set wire_cap [net_wire_cap $net $corner]
        puts [format "SLOW NET %s: driver %s, %d loads, %d antenna diodes, pins span %.0f um, wire %.1f fF" \
            $net_name $driver $loads $diodes $span $wire_cap]
    }
}

# Placement and connections of every net, to find the nets whose pins changed or moved
proc net_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc instance_masters {} {
    set masters [dict create]
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Starting point
extract_corners $eco_input routed
read_built_constraints
report_electrical before
report_slow_nets slow

remove_fillers
set masters_before [instance_masters]
set signatures_before [net_signatures]
progress "recorded [dict size $masters_before] cells and [dict size $signatures_before] nets"

# Repair with the routed guides kept
global_route -start_incremental

# Antenna diodes count toward Liberty's fanout limit of 8 in OpenSTA, though sign-off leaves them aside, and
# the SDC can't lift a Liberty limit: their drivers get buffers too.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
progress "repair_design done"
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
progress "repair_timing done"

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        continue
    }
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
progress "legalized the changed cells beside [llength $locked] locked ones"

# Take the wires off each net whose pins changed or moved
set signatures_after [net_signatures]
set rerouted 0
dict for {name pins} $signatures_after {
    if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
set added [expr {[llength [$block getInsts]] - [dict size $masters_before]}]
puts "ECO $added cells more, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_global_route_congestion.rpt -verbose
progress "incremental global route done"

# Route in detail, and repair antennas that the new wires break
set route_options [list -output_drc $report_dir/eco_route_drc.rpt -output_maze $report_dir/eco_route_maze.log \
    -verbose 1]
detailed_route {*}$route_options
progress "detailed route done"
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas $diode_cell -iterations 1 -ratio_margin 10
    detailed_route {*}$route_options
    incr rounds
    progress "antenna round $rounds done"
}

# Fill and connect the supplies
filler_placement $fill_cells
check_placement
global_connect

# Checks
set antenna_count [check_antennas -report_file $report_dir/eco_route_antennas.rpt]
set report [open $report_dir/eco_route_drc.rpt]
set drc_count [regexp -all {violation type} [read $report]]
close $report
set routed [design_is_routed]
puts "ROUTE drc violations $drc_count, antenna violations $antenna_count, all nets routed $routed"

if {$drc_count > 0 || !$routed} {
    save_stage [file rootname $eco_output]_failed.odb
    set checked $stage_dir/[file rootname $eco_output]_failed.odb
} else {
    save_stage $eco_output
    set checked $stage_dir/$eco_output
}

# Time the changed layout on fresh extraction
extract_corners $checked changed
report_electrical after
report_slow_nets slow

if {$drc_count > 0 || !$routed} {
    puts "ERROR: the ECO's detailed route ends with $drc_count violations, all nets routed $routed"
    exit 1
}
