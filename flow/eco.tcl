# Engineering change on the routed layout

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

# Rounds
# A round repairs slew, capacitance, fanout and hold while any of them is left, and setup only once they are
# clean: on the layout with the channel blockages a round that repaired all at once cleared hold and slew
# but lost 0.25 ns of setup on extraction, and was rejected whole. A change of 5 ps or less in setup or hold
# counts as neither worse nor better, since rerouting moves unrelated nets by that much.
set slack_tolerance 0.005
# Each round is judged on a fresh extraction of its own wires, and costs a detailed route. The four-lane block
# needed two; a round that leaves pins within the margins is followed by one that repairs them.
set max_rounds 5

# Buffer beside a driver whose extracted load the repair does not see
# repair_design sizes its buffer trees on estimated wires, which here run 25 to 40% below the extracted
# ones on long nets, so it leaves such nets as they are. A strong buffer beside the driver takes the wire.
set driver_buffer_cell sg13g2_buf_8

# Buffer beside a weak driver of a long wire on a path that misses setup
# The setup repair on the routed layout sizes only (see below), and a cell with one drive strength, such as
# sg13g2_o21ai_1, then keeps its wire: one drove 32 fF of extracted wire with a 0.63 ns transition on the
# stage-one butterfly paths and left them 0.08 ns short. A driver on such a path whose transition at the slow
# corner exceeds the first figure and whose extracted wire exceeds the second gets the strong buffer beside it.
set setup_buffer_slew 0.3
set setup_buffer_wire 20e-15
set setup_buffer_paths 50

# Buffers beside drivers only where a row has room (ECO_BUFFER_ROOM)
# By default a buffer is put at its driver's pin and legalized. Where the rows are full, as in a pin channel
# between memories, legalization moved it away: on the derivative's best layout a buffer meant for an
# sg13g2_a22oi_1 in the delay-line channel left it 175 fF of wire to drive, and the round read -2.323 ns
# against -0.636 ns. With ECO_BUFFER_ROOM set, the buffer goes to the nearest free stretch of row within
# buffer_reach um of the driver's pin, and a driver with none within reach gets no buffer.
set buffer_room [expr {[info exists ::env(ECO_BUFFER_ROOM)] && $::env(ECO_BUFFER_ROOM) eq "1"}]
set buffer_reach 20.0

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

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Routing layers and reserves, as in the routing stage
set_routing_reserves

proc is_diode {inst} {
    return [string equal [[$inst getMaster] getName] $::diode_cell]
}

proc db_net {net} {
    return [sta::sta_to_db_net $net]
}

proc sta_net {net} {
    return [get_nets [$net getName]]
}

# Net of a pin or port name
proc named_net {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        return [get_nets -of_objects $pin]
    }
    return [sta_net [[$::block findBTerm $name] getNet]]
}

# Limit checks of one kind at one corner, worst slack first, as {pin limit value slack}
proc limit_checks {check corner args} {
    set file $::report_dir/eco_checks.tmp
    report_check_types -$check -max_count 5000 -scenes $corner -digits 4 -no_line_splits {*}$args > $file
    set stream [open $file]
    set records {}
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> pin limit value slack]} {
            lappend records [list $pin $limit $value $slack]
        }
    }
    close $stream
    file delete $file
    return $records
}

# Limit checks of one kind at one corner that reach every pin within a margin
# The report lists pins by slack, not by their share of the limit, so a pin beyond its end can still be
# within the margin if its limit is large enough. For capacitance, the nets whose load could hide such a
# pin are checked one by one; for slew, the list must reach past the margin of its largest limit.
proc margin_checks {check corner margin} {
    set records [limit_checks $check $corner]
    if {[llength $records] == 0} {
        error "no $check checks reported at the $corner corner"
    }
    set last [lindex $records end 3]
    if {$last < 0} {
        error "more than [llength $records] $check violations at the $corner corner"
    }
    if {$check eq "max_capacitance"} {
        set bound [expr {$last * (100.0 - $margin) / $margin}]
        set listed [dict create]
        foreach record $records {
            dict set listed [lindex $record 0] 1
        }
        foreach net [get_nets *] {
            if {[sta::capacitance_sta_ui [$net capacitance [sta::find_scene $corner] max]] > $bound} {
                foreach record [limit_checks $check $corner -net $net] {
                    if {![dict exists $listed [lindex $record 0]]} {
                        lappend records $record
                    }
                }
            }
        }
    } else {
        set largest [tcl::mathfunc::max {*}[lmap record $records {lindex $record 1}]]
        if {$last < $largest * $margin / 100.0} {
            error "the $check list at the $corner corner ends within the margin"
        }
    }
    return $records
}

# Loads of a net other than antenna diodes
proc signal_loads {net} {
    set loads 0
    foreach iterm [[db_net $net] getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            incr loads
        }
    }
    return $loads
}

# Fanout violators at a corner, as {pin limit loads-without-diodes}
proc fanout_checks {corner} {
    set file $::report_dir/eco_checks.tmp
    report_check_types -max_fanout -violators -scenes $corner -no_line_splits > $file
    set stream [open $file]
    set records {}
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(\S+)\s+(\d+)\s+\d+\s.*VIOLATED} $line -> pin limit]} {
            lappend records [list $pin $limit [signal_loads [named_net $pin]]]
        }
    }
    close $stream
    file delete $file
    return $records
}

# Violations by class at each corner, and the pins within the slew and capacitance margins
# Fanout counts the loads without antenna diodes, as sign-off does; the count with them is printed beside.
proc eco_status {} {
    set status [dict create]
    set margin_pins {}
    foreach corner $::stage_corners {
        foreach check {max_slew max_capacitance} margin [list $::slew_margin $::cap_margin] class {slew cap} {
            set over 0
            set near 0
            foreach record [margin_checks $check $corner $margin] {
                lassign $record pin limit value slack
                if {$slack < 0} {
                    incr over
                }
                if {$slack < $limit * $margin / 100.0} {
                    incr near
                    lappend margin_pins $pin
                }
            }
            dict set status $corner $class $over
            dict set status $corner ${class}_near $near
        }
        set fanout 0
        set fanout_diodes 0
        foreach record [fanout_checks $corner] {
            lassign $record pin limit loads
            incr fanout_diodes
            if {$loads > $limit} {
                incr fanout
            }
        }
        dict set status $corner fanout $fanout
        dict set status $corner fanout_diodes $fanout_diodes
        dict set status $corner setup [sta::worst_slack -scene $corner -max]
        dict set status $corner hold [sta::worst_slack -scene $corner -min]
    }

    dict set status margin_pins [lsort -unique $margin_pins]
    return $status
}

proc print_status {label status} {
    foreach corner $::stage_corners {
        dict with status $corner {
            set counts [format "slew %3d (%3d within margin)  cap %3d (%3d)  fanout %3d (%3d with antenna diodes)" \
                $slew $slew_near $cap $cap_near $fanout $fanout_diodes]
            puts [format "ECO %-8s %-4s %s  setup %7.3f ns  hold %7.3f ns" $label $corner $counts $setup $hold]
        }
    }
}

# Whether a status leaves anything for the repair at the stage's margins
proc needs_repair {status} {
    foreach corner $::stage_corners {
        dict with status $corner {
            if {$slew_near > 0 || $cap_near > 0 || $fanout > 0 || $setup < $::setup_margin || \
                $hold < $::hold_margin} {
                return 1
            }
        }
    }
    return 0
}

# Whether a status leaves slew, capacitance, fanout or hold for the repair at the stage's margins
proc needs_design_or_hold {status} {
    foreach corner $::stage_corners {
        dict with status $corner {
            if {$slew_near > 0 || $cap_near > 0 || $fanout > 0 || $hold < $::hold_margin} {
                return 1
            }
        }
    }
    return 0
}

# Ways in which a round left a status worse than before, and whether it bettered anything
proc compare_status {before after} {
    set worse {}
    set better 0
    foreach corner $::stage_corners {
        # Pins that come within the margins without breaking a limit are left to the next round's repair
        foreach class {slew slew_near cap cap_near fanout} {
            set old [dict get $before $corner $class]
            set new [dict get $after $corner $class]
            if {$new > $old && $class ni {slew_near cap_near}} {
                lappend worse "$corner $class $old -> $new"
            } elseif {$new < $old} {
                set better 1
            }
        }
        foreach class {setup hold} margin [list $::setup_margin $::hold_margin] {
            set old [dict get $before $corner $class]
            set new [dict get $after $corner $class]
            if {$new < $margin && $new < $old - $::slack_tolerance} {
                lappend worse [format "%s %s %.3f -> %.3f ns" $corner $class $old $new]
            } elseif {$old < $margin && $new > $old + $::slack_tolerance} {
                set better 1
            }
        }
    }
    return [list $worse $better]
}

# Driver, loads and wire of each net with a pin within the margins
proc report_margin_nets {status} {
    set seen {}
    foreach name [dict get $status margin_pins] {
        set net [named_net $name]
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} {
            continue
        }
        dict set seen $net_name 1
        set driver port
        set diodes 0
        set loads 0
        foreach iterm [[db_net $net] getITerms] {
            set inst [$iterm getInst]
            if {[is_diode $inst]} {
                incr diodes
            } elseif {[$iterm isOutputSignal]} {
                set driver "[$inst getName] ([[$inst getMaster] getName])"
            } else {
                incr loads
            }
        }
        set wire [expr {1e15 * [$net wire_capacitance [sta::find_scene slow] max]}]
        puts [format "ECO NET %s: driver %s, %d loads, %d antenna diodes, slow wire %.1f fF" \
            $net_name $driver $loads $diodes $wire]
    }
}

# Weak drivers of long wires on the paths that miss the setup margin at the slow corner, as name -> {net driver}
proc setup_driver_nets {} {
    set scene [sta::find_scene slow]
    set found [dict create]
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count $::setup_buffer_paths \
        -endpoint_path_count 1 -slack_max $::setup_margin]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {![$pin is_driver] || [$pin is_top_level_port]} {
                continue
            }
            set vertex [lindex [$pin vertices] 0]
            set slew [expr {max([sta::time_sta_ui [$vertex slew rise max]], \
                [sta::time_sta_ui [$vertex slew fall max]])}]
            set net [$pin net]
            if {$slew <= $::setup_buffer_slew || [$net wire_capacitance $scene max] <= $::setup_buffer_wire} {
                continue
            }
            set net_db [db_net $net]
            if {[$net_db getSigType] ne "SIGNAL" || [$net_db isDoNotTouch]} {
                continue
            }
            dict set found [get_full_name $net] [list $net $pin]
            puts [format "ECO SETUP %s (%s) drives %.1f fF of wire with a %.3f ns transition, on the path to %s" \
                [get_full_name $pin] [get_property [$pin instance] ref_name] \
                [expr {1e15 * [$net wire_capacitance $scene max]}] $slew [get_full_name [get_property $end endpoint]]]
        }
    }
    return $found
}

# Drivers without parasitics, and drivers whose parasitics miss a load, as {unannotated partial}
proc annotation_gaps {} {
    set file $::report_dir/eco_annotation.tmp
    report_parasitic_annotation > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    file delete $file
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] || \
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "report_parasitic_annotation gave no driver counts"
    }
    return [list $unannotated $partial]
}

# Pins of a net with their cells' names, masters, places and orientations
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc net_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            dict set signatures [$net getName] [net_signature $net]
        }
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

# Nets that differ from a recorded set of signatures
proc changed_nets {signatures} {
    set changed {}
    dict for {name pins} [net_signatures] {
        if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# Put the strong buffer at the driver's pin, between the driver and the rest of its net
# The buffer and the new net are named from the prefix, with the number that insert_buffer appends.
# Returns 1, or 0 where ECO_BUFFER_ROOM finds no room within reach.
proc buffer_beside_driver {net driver prefix} {
    lassign [sta::pin_location $driver] x y
    set location [list [expr {$x * 1e6}] [expr {$y * 1e6}]]
    if {$::buffer_room} {
        set dbu [$::block getDbUnitsPerMicron]
        set master [[ord::get_db] findMaster $::driver_buffer_cell]
        set spot [find_room [expr {round($x * 1e6 * $dbu)}] [expr {round($y * 1e6 * $dbu)}] [$master getWidth] \
            [expr {round($::buffer_reach * $dbu)}]]
        if {$spot eq ""} {
            return 0
        }
        lassign $spot spot_x spot_y orient
        set location [list [expr {$spot_x / double($dbu)}] [expr {$spot_y / double($dbu)}]]
    }
    set buffer [insert_buffer -net $net -buffer_cell $::driver_buffer_cell -location $location \
        -buffer_name ${prefix}_buffer -net_name ${prefix}_net]
    if {$::buffer_room} {
        set inst [$::block findInst [get_full_name $buffer]]
        $inst setOrient $orient
        $inst setLocation $spot_x $spot_y
        set box [$inst getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return 1
}

# Occupied stretches of each row, by the row's lower edge: every cell and every hard placement blockage
proc occupy {x0 y0 x1 y1} {
    foreach y [dict keys $::row_segments] {
        if {$y < $y1 && $y + $::row_height > $y0} {
            dict lappend ::occupied $y [list $x0 $x1]
        }
    }
}

proc build_occupancy {} {
    set ::row_segments [dict create]
    set ::occupied [dict create]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set ::row_height [expr {[$box yMax] - [$box yMin]}]
        set ::site_width [[$row getSite] getWidth]
        dict lappend ::row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "NONE" && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    foreach blockage [$::block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Nearest free stretch of row of the given width within reach of a point, as {x y orientation}, or ""
proc find_room {x y width reach} {
    set best ""
    set best_distance 1e18
    dict for {row_y segments} $::row_segments {
        if {abs($row_y + $::row_height / 2 - $y) > $reach} {
            continue
        }
        set taken [lsort -integer -index 0 [expr {[dict exists $::occupied $row_y] ? [dict get $::occupied $row_y] : {}}]]
        foreach segment $segments {
            lassign $segment row_x0 row_x1 orient
            # Free stretches of this segment between the occupied ones
            set start $row_x0
            set free {}
            foreach span $taken {
                lassign $span left right
                if {$right <= $start || $left >= $row_x1} {
                    continue
                }
                if {$left > $start} {
                    lappend free [list $start $left]
                }
                set start [expr {max($start, $right)}]
            }
            if {$start < $row_x1} {
                lappend free [list $start $row_x1]
            }
            foreach stretch $free {
                lassign $stretch a b
                # First and last site-aligned origins that keep the cell inside the stretch
                set first [expr {$row_x0 + $::site_width * int(ceil(double($a - $row_x0) / $::site_width))}]
                set last [expr {$row_x0 + $::site_width * int(floor(double($b - $width - $row_x0) / $::site_width))}]
                if {$last < $first} {
                    continue
                }
                set want [expr {$row_x0 + $::site_width * round(double($x - $width / 2 - $row_x0) / $::site_width)}]
                set origin [expr {min(max($want, $first), $last)}]
                set distance [expr {abs($origin + $width / 2 - $x) + abs($row_y + $::row_height / 2 - $y)}]
                if {$distance <= $reach && $distance < $best_distance} {
                    set best [list $origin $row_y $orient]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# Hand the input on unchanged
# A copy keeps the content exactly; its date is set to now so that make sees the stage done.
proc hand_on_input {reason} {
    set output $::stage_dir/$::eco_output
    file copy -force $::eco_input $output
    file mtime $output [clock seconds]
    puts "ECO $reason: [file tail $::eco_output] is a copy of [file tail $::eco_input]"
}

proc remove_scratch_files {} {
    foreach file [glob -nocomplain $::stage_dir/eco_round*.odb $::stage_dir/eco_*.spef] {
        file delete $file
    }
}

# Extract the routed layout and judge it
extract_corners $eco_input routed
read_built_constraints
set status_before [eco_status]
print_status before $status_before
report_margin_nets $status_before

# Stop here when the extracted wires break nothing
if {![needs_repair $status_before]} {
    hand_on_input "nothing to repair at the stage's margins"
    remove_scratch_files
    exit 0
}

# Repair in rounds, each judged on its own extracted wires
# A round repairs setup as well once a round that repaired only slew, capacitance, fanout and hold left their
# misses as they were: on the derivative two enable nets of 319 and 374 fF behind drivers in a pin channel
# resisted every such round, and setup was otherwise never repaired.
proc design_misses {status} {
    set count 0
    foreach corner $::stage_corners {
        foreach class {slew slew_near cap cap_near fanout} {
            incr count [dict get $status $corner $class]
        }
    }
    return $count
}
set status_accepted $status_before
set accepted_odb $eco_input
set design_stalled 0
for {set round 1} {$round <= $max_rounds} {incr round} {
    lassign [annotation_gaps] unannotated_before partial_before
    set fix_setup [expr {![needs_design_or_hold $status_accepted] || $design_stalled}]
    set misses_before [design_misses $status_accepted]
    progress "round $round: [expr {$fix_setup ? {setup} : {slew, capacitance, fanout and hold}}]"
    remove_fillers
    if {$buffer_room} {
        build_occupancy
    }
    set masters_before [instance_masters]
    set signatures_before [net_signatures]
    progress "round $round: recorded [dict size $masters_before] cells and [dict size $signatures_before] nets"

    # Repair with the routed guides kept
    # After read_spef the estimator has no parasitics source, and repair_design, unlike repair_timing on a
    # routed block, sets none (EST-0027). The nets that it then creates have no parasitics and the nets that
    # it splits keep their old extracted network, so both look ideal. With the placement source, the nets
    # that a repair touches get estimates, and every other net keeps its extracted parasitics.
    global_route -start_incremental
    est::set_parasitics_src placement

    # Keep repair_design off nets that break the fanout limit only through antenna diodes
    # OpenSTA counts the diodes as loads while sign-off leaves them aside, and the SDC can't lift the Liberty
    # limit. Buffering them strung long new nets across the die on the first trial.
    set margin_nets [dict create]
    foreach name [dict get $status_accepted margin_pins] {
        dict set margin_nets [get_full_name [named_net $name]] 1
    }
    set diode_fanout [dict create]
    foreach corner $stage_corners {
        foreach record [fanout_checks $corner] {
            lassign $record pin limit loads
            set net [named_net $pin]
            if {$loads <= $limit && ![dict exists $margin_nets [get_full_name $net]]} {
                dict set diode_fanout [get_full_name $net] $net
            }
        }
    }
    set diode_fanout_nets [dict values $diode_fanout]
    if {[llength $diode_fanout_nets] > 0} {
        set_dont_touch $diode_fanout_nets
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    progress "round $round: repair_design done, [llength $diode_fanout_nets] nets with antenna-diode fanout kept"

    # Buffer the drivers of unchanged nets that the extracted wires still show within the margins
    set buffered 0
    set changed [dict create]
    foreach name [changed_nets $signatures_before] {
        dict set changed $name 1
    }
    set driver_nets [dict create]
    foreach corner $stage_corners {
        foreach check {max_slew max_capacitance} margin [list $slew_margin $cap_margin] {
            foreach record [margin_checks $check $corner $margin] {
                lassign $record pin limit value slack
                if {$slack >= $limit * $margin / 100.0} {
                    continue
                }
                set net [named_net $pin]
                set net_db [db_net $net]
                if {[dict exists $changed [$net_db getName]] || [$net_db getSigType] ne "SIGNAL" || \
                    [$net_db isDoNotTouch]} {
                    continue
                }
                set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
                if {[llength $driver] == 1} {
                    dict set driver_nets [get_full_name $net] [list $net $driver]
                }
            }
        }
    }
    dict for {name entry} $driver_nets {
        lassign $entry net driver
        if {![buffer_beside_driver $net $driver eco_driver]} {
            puts "ECO no buffer beside [get_full_name $driver] on $name: no room within $buffer_reach um"
            continue
        }
        puts "ECO buffer beside [get_full_name $driver] on $name"
        incr buffered
    }
    if {$buffered > 0} {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    if {[llength $diode_fanout_nets] > 0} {
        unset_dont_touch $diode_fanout_nets
    }
    progress "round $round: $buffered drivers buffered"

    # Repair setup by the buffers beside weak drivers above, then by sizing and cloning only
    # Rebuffering on the routed layout stopped the stage in a second round (RSZ-0074, no tree from the global
    # routes of a net that the first round had routed again), and a pin swap leaves the swapped nets with an
    # extracted network whose pins no longer match, which no estimate replaces. An error that stops a repair
    # is printed and the round goes on to be routed and judged like any other.
    if {$fix_setup} {
        set setup_buffered 0
        dict for {name entry} [setup_driver_nets] {
            lassign $entry net driver
            if {[dict exists $changed $name]} {
                continue
            }
            if {![buffer_beside_driver $net $driver eco_setup]} {
                puts "ECO no buffer beside [get_full_name $driver] on $name for setup: no room within $buffer_reach um"
                continue
            }
            puts "ECO buffer beside [get_full_name $driver] on $name for setup"
            incr setup_buffered
        }
        progress "round $round: $setup_buffered weak drivers on paths that miss setup buffered"
        if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_buffering \
            -skip_pin_swap -verbose} message]} {
            puts "ECO round $round: setup repair stopped: $message"
        }
    }
    if {[catch {repair_timing -hold -hold_margin $hold_margin -verbose} message]} {
        puts "ECO round $round: hold repair stopped: $message"
    }
    progress "round $round: repair_timing done"

    # Give every changed net parasitics of its own before it is judged
    # The resizer leaves a net without them where it has no source, and keeps the old extracted network on a
    # net that only lost or gained a load through a port.
    set changed_now [changed_nets $signatures_before]
    lassign [annotation_gaps] unannotated partial
    if {$unannotated > $unannotated_before || $partial > $partial_before} {
        est::set_parasitics_src placement
        foreach name $changed_now {
            est::estimate_parasitic_net [sta_net [$block findNet $name]]
        }
        puts "ECO round $round: estimated $unannotated unannotated and $partial partially annotated drivers again"
        lassign [annotation_gaps] unannotated partial
    }
    if {$unannotated > $unannotated_before || $partial > $partial_before} {
        puts "ECO round $round rejected: $unannotated drivers without parasitics and $partial partly without,\
            against $unannotated_before and $partial_before before the repair"
        break
    }
    report_corner_slack "round${round}_estimated"

    # Stop when the repair changed nothing
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]} {
            incr added
        } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    set removed [expr {[dict size $masters_before] + $added - [llength [$block getInsts]]}]
    set changed_count [llength $changed_now]
    puts "ECO round $round: $added cells added, $resized resized, $removed removed, $changed_count nets changed"
    if {$added == 0 && $resized == 0 && $removed == 0 && $changed_count == 0} {
        puts "ECO round $round: the repair changed nothing"
        if {!$fix_setup} {
            global_route -end_incremental
            set design_stalled 1
            puts "ECO round $round: the next round repairs setup as well"
            continue
        }
        break
    }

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
    progress "round $round: legalized the changed cells beside [llength $locked] locked ones"

    # Take the wires off each net whose pins changed or moved
    set rerouted [changed_nets $signatures_before]
    foreach name $rerouted {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO round $round: [llength $rerouted] nets to route again"
    global_route -end_incremental -congestion_report_file $report_dir/eco_global_route_congestion.rpt -verbose
    progress "round $round: incremental global route done"

    # Route in detail, and repair antennas that the new wires break
    set route_options [list -output_drc $report_dir/eco_route_drc.rpt -output_maze $report_dir/eco_route_maze.log \
        -verbose 1]
    detailed_route {*}$route_options
    progress "round $round: detailed route done"
    set antenna_rounds 0
    while {[check_antennas] > 0 && $antenna_rounds < 3} {
        repair_antennas $diode_cell -iterations 1 -ratio_margin 10
        detailed_route {*}$route_options
        incr antenna_rounds
        progress "round $round: antenna round $antenna_rounds done"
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
    puts "ROUTE round $round: drc violations $drc_count, antenna violations $antenna_count,\
        all nets routed $routed"
    if {$drc_count > 0 || !$routed} {
        save_stage [file rootname $eco_output]_failed.odb
        puts "ERROR: the ECO's detailed route ends with $drc_count violations, all nets routed $routed"
        exit 1
    }

    # Judge the round on its own extracted wires
    set round_odb eco_round$round.odb
    save_stage $round_odb
    extract_corners $stage_dir/$round_odb round$round
    set status_round [eco_status]
    print_status round$round $status_round
    report_margin_nets $status_round
    lassign [compare_status $status_accepted $status_round] worse better
    if {[llength $worse] > 0} {
        puts "ECO round $round rejected, worse in: [join $worse {, }]"
        break
    }
    if {!$better} {
        puts "ECO round $round rejected, it bettered nothing"
        break
    }
    set status_accepted $status_round
    set accepted_odb $stage_dir/$round_odb
    if {!$fix_setup && [design_misses $status_round] >= $misses_before} {
        set design_stalled 1
        puts "ECO round $round left the slew, capacitance and fanout misses as they were; the next round repairs setup as well"
    }
    if {![needs_repair $status_round]} {
        break
    }
}

# Hand on the last accepted round
if {$accepted_odb eq $eco_input} {
    hand_on_input "no round bettered the routed layout"
} else {
    file copy -force $accepted_odb $stage_dir/$eco_output
    file mtime $stage_dir/$eco_output [clock seconds]
    puts "ECO [file tail $eco_output] is [file tail $accepted_odb]"
}
remove_scratch_files
print_status before $status_before
print_status after $status_accepted
if {[needs_repair $status_accepted]} {
    puts "ECO WARNING: violations at the stage's margins remain"
}
progress "done"
