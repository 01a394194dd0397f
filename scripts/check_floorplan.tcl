# Floorplan and scan check

# Targets
set utilization_target 0.54
set utilization_tolerance 0.005
set aspect_target 1.5
set aspect_tolerance 0.002
set channel_target 90.0
set corridor_target 50.0
set gap_tolerance 5.0
set clock_corner_reach 50.0
set chain_count 8
set top_signal_layer Metal5
set chip_layer TopMetal2
set synchronizer_pattern "*reset_sync*"

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}
proc pass {message} {
    puts "ok:   $message"
}
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $message
    } else {
        fail $message
    }
}

set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(PLACED_ODB)] || ![file exists $::env(PLACED_ODB)]} {
    puts "FAIL: set PLACED_ODB to a placed database (PLACED_ODB=FILE openroad -exit -no_init scripts/check_floorplan.tcl)"
    puts "check_floorplan: FAIL"
    exit 1
}
puts "Reading $::env(PLACED_ODB)"
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Read the flow's settings
set flow_settings {}
set make_variables {}
set handle [open $root/flow/flow.mk]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^([A-Z_]+) \??:?= *([^ ]+)$} $line -> name value]} {
        dict set make_variables $name $value
    }
    foreach {match name value} [regexp -all -inline {([A-Z_]+)=("[^"]*"|[^ \\]+)} $line] {
        dict set flow_settings $name [string trim $value \"]
    }
}
close $handle

# Resolve settings given as a make variable, such as SRAM_HALO=$(SRAM_HALO)
dict for {name value} $flow_settings {
    if {[regexp {^\$\(([A-Z_]+)\)$} $value -> variable] && [dict exists $make_variables $variable]} {
        dict set flow_settings $name [dict get $make_variables $variable]
    }
}
foreach name {CORE_UTILIZATION SRAM_HALO SRAM_CHANNEL SRAM_CORRIDOR} {
    if {![dict exists $flow_settings $name]} {
        fail "flow/flow.mk sets $name"
        dict set flow_settings $name 0
    }
}

puts "Checking the flow's settings"
check {abs([dict get $flow_settings CORE_UTILIZATION] - $utilization_target) < 1e-6} \
    "flow starts at [dict get $flow_settings CORE_UTILIZATION] utilization (target $utilization_target)"
check {abs([dict get $flow_settings SRAM_CHANNEL] - $channel_target) <= $gap_tolerance} \
    "flow plans a [dict get $flow_settings SRAM_CHANNEL] um pin channel"
check {abs([dict get $flow_settings SRAM_CORRIDOR] - $corridor_target) <= $gap_tolerance} \
    "flow plans [dict get $flow_settings SRAM_CORRIDOR] um corridors"
set layer_lines 0
set flow_text ""
foreach script [glob $root/flow/*.tcl] {
    set handle [open $script]
    append flow_text [read $handle]
    close $handle
}
# Name of the Tcl variable that a layer setting reads, as in $clock_layers or $::clock_layers
proc setting_name {reference} {
    return [regsub {^\$(::)?} $reference {}]
}
foreach script [glob $root/flow/*.tcl] {
    set handle [open $script]
    set text [read $handle]
    close $handle
    foreach {match signal} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
        incr layer_lines
        regexp "set\\s+[setting_name $signal]\\s+(\\S+)" $flow_text -> signal
        set top [lindex [split $signal -] end]
        check {"$top" eq "$top_signal_layer"} "[file tail $script] routes signals on $signal"
    }
    foreach {match clock} [regexp -all -inline {set_routing_layers[^\n]*-clock\s+(\S+)} $text] {
        regexp "set\\s+[setting_name $clock]\\s+(\\S+)" $flow_text -> clock
        set top [lindex [split $clock -] end]
        check {"$top" eq "$top_signal_layer"} "[file tail $script] routes clocks on $clock"
    }
    set chip_grid [regexp -all "(add_pdn_stripe|add_pdn_ring|-pins)\[^\n\]*$chip_layer" $text]
    check {$chip_grid == 0} "[file tail $script] puts no grid on $chip_layer"
}
check {$layer_lines > 0} "the flow sets its routing layers"

# Outline
puts "Checking the outline"
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
check {abs($die_width / $die_height - $aspect_target) <= $aspect_tolerance} \
    [format "die aspect %.4f (target 3:2)" [expr {$die_width / $die_height}]]

# Utilization
set srams {}
set sram_area 0.0
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend srams $inst
        set sram_area [expr {$sram_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set starting [odb::dbDoubleProperty_find $block starting_cell_area]
if {$starting eq "NULL"} {
    fail "the database records the synthesized cell area (property starting_cell_area)"
} else {
    set starting_area [$starting getValue]
    set starting_utilization [expr {($starting_area + $sram_area) / $core_area}]
    check {abs($starting_utilization - $utilization_target) <= $utilization_tolerance} \
        [format "starting utilization %.2f%% (%.0f um2 of cells, %.0f um2 of SRAM)" \
            [expr {100.0 * $starting_utilization}] $starting_area $sram_area]
    check {$cell_area >= $starting_area} [format "placed cells %.0f um2 include the synthesized ones" $cell_area]
}
puts [format "Placed utilization %.2f%% (%d cells)" [expr {100.0 * ($cell_area + $sram_area) / $core_area}] \
    [llength $cells]]

# Memories: count, fixed, inside the core, no overlaps
puts "Checking the memories"
check {[llength $srams] in {4 8}} "[llength $srams] SRAMs"
set boxes {}
foreach inst $srams {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "[$inst getName] is fixed"
    lassign [dict get $boxes [$inst getName]] x0 y0 x1 y1
    check {$x0 >= $core_x0 - 1e-3 && $y0 >= $core_y0 - 1e-3 && $x1 <= $core_x1 + 1e-3 && $y1 <= $core_y1 + 1e-3} \
        "[$inst getName] lies inside the core"
}
foreach first [dict keys $boxes] {
    foreach second [dict keys $boxes] {
        if {[string compare $first $second] >= 0} continue
        lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
        lassign [dict get $boxes $second] bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            fail "$first overlaps $second"
        }
    }
}

# Pairs, channels, corridors and orientation
# Each memory's pins lie on one long edge; that edge must face its partner across the channel.
proc pin_side {inst} {
    set low 0
    set high 0
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin yMin] + [$pin yMax] < 2 * $middle} {
            incr low
        } else {
            incr high
        }
    }
    if {$low > 0 && $high == 0} {
        return south
    }
    if {$high > 0 && $low == 0} {
        return north
    }
    return mixed
}
set halo [dict get $flow_settings SRAM_HALO]
set ordered [lsort -command {apply {{a b} {
    upvar 1 boxes boxes
    expr {[lindex [dict get $boxes $a] 1] < [lindex [dict get $boxes $b] 1] ? 1 : -1}
}}} [dict keys $boxes]]
foreach name $ordered {
    set inst [$block findInst $name]
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set side [pin_side $inst]
    set partner ""
    set gap 0
    foreach other [dict keys $boxes] {
        if {$other eq $name} continue
        lassign [dict get $boxes $other] ox0 oy0 ox1 oy1
        if {$ox0 >= $x1 || $x0 >= $ox1} continue
        if {$side eq "south" && $oy1 <= $y0 + 1e-3} {
            set distance [expr {$y0 - $oy1}]
        } elseif {$side eq "north" && $oy0 >= $y1 - 1e-3} {
            set distance [expr {$oy0 - $y1}]
        } else {
            continue
        }
        if {$partner eq "" || $distance < $gap} {
            set partner $other
            set gap $distance
        }
    }
    if {$side eq "mixed"} {
        fail "$name has pins on both long edges"
        continue
    }
    if {$partner eq ""} {
        fail "$name faces no partner with its $side pins"
        continue
    }
    check {abs($gap - $channel_target) <= $gap_tolerance} \
        [format "%s (%s, pins %s) faces %s across %.1f um" $name [[$block findInst $name] getOrient] $side $partner $gap]
    set outer [expr {abs($y0 - $core_y0) < 4.0 || abs($core_y1 - $y1) < 4.0}]
    set inner [expr {abs($gap - $channel_target) <= $gap_tolerance}]
    check {$outer || $inner} "$name lies on a core edge or inside a pair"
    set west [expr {$x0 - $core_x0}]
    set east [expr {$core_x1 - $x1}]
    check {abs(min($west, $east) - $corridor_target) <= $gap_tolerance} \
        [format "%s leaves a %.1f um corridor to the core edge" $name [expr {min($west, $east)}]]
}

# Halos: no cell within the halo of a memory
puts "Checking the keep-outs"
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    set cx0 [um [$box xMin]]
    set cy0 [um [$box yMin]]
    set cx1 [um [$box xMax]]
    set cy1 [um [$box yMax]]
    dict for {name sram} $boxes {
        lassign $sram x0 y0 x1 y1
        if {$cx0 < $x1 + $halo - 0.01 && $x0 - $halo + 0.01 < $cx1 && $cy0 < $y1 + $halo - 0.01 && $y0 - $halo + 0.01 < $cy1} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] lies within $halo um of $name"
            }
        }
    }
}
check {$halo >= 5.0} "memory halo of $halo um"
check {$intruders == 0} "no cell within the memory halos ($intruders found)"
set unplaced 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
check {$unplaced == 0} "every cell is placed ($unplaced unplaced)"

# Middle band and the space between the pairs
set band_low $core_y0
set band_high $core_y1
set between_low $core_x0
set between_high $core_x1
dict for {name sram} $boxes {
    lassign $sram x0 y0 x1 y1
    if {($y0 + $y1) / 2 < ($core_y0 + $core_y1) / 2} {
        set band_low [expr {max($band_low, $y1)}]
    } else {
        set band_high [expr {min($band_high, $y0)}]
    }
    if {($x0 + $x1) / 2 < ($core_x0 + $core_x1) / 2} {
        set between_low [expr {max($between_low, $x1)}]
    } else {
        set between_high [expr {min($between_high, $x0)}]
    }
}
puts [format "Middle band %.1f to %.1f um, between the pairs %.1f to %.1f um" \
    $band_low $band_high $between_low $between_high]

# Pins by edge
puts "Checking the pins"
proc pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [$box getTechLayer] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    return {}
}
proc edge_of {x y} {
    global die_width die_height
    set distances [list [list west $x] [list east [expr {$die_width - $x}]] \
        [list south $y] [list north [expr {$die_height - $y}]]]
    return [lindex [lsort -real -index 1 $distances] 0 0]
}
set misplaced 0
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $chip_layer} {
                    fail "supply pin $name lies on $chip_layer"
                }
            }
        }
        continue
    }
    incr pin_count
    set place [pin_place $bterm]
    if {$place eq ""} {
        fail "$name has no pin shape"
        incr misplaced
        continue
    }
    lassign $place layer x y
    set edge [edge_of $x $y]
    if {[$layer getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
        fail "$name lies on [$layer getName], above $top_signal_layer"
    }
    if {$name eq "clk"} {
        set good [expr {$edge eq "west" && $y <= $clock_corner_reach}]
        set rule "west edge within $clock_corner_reach um of the southwest corner"
    } elseif {[regexp {^(s_axis_|rst_n$|stat_)} $name]} {
        set good [expr {$edge eq "west" && $y >= $band_low && $y <= $band_high}]
        set rule "west edge, middle band"
    } elseif {[regexp {^m_axis_} $name]} {
        set good [expr {$edge eq "east" && $y >= $band_low && $y <= $band_high}]
        set rule "east edge, middle band"
    } elseif {[regexp {^(test_mode|scan_en|scan_in|scan_out)} $name]} {
        set good [expr {$edge eq "south" && $x >= $between_low && $x <= $between_high}]
        set rule "south edge, between the pairs"
    } else {
        set good 0
        set rule "a planned edge"
    }
    if {!$good} {
        incr misplaced
        fail [format "%s at (%.1f, %.1f) on the %s edge is not on the %s" $name $x $y $edge $rule]
    }
}
check {$misplaced == 0} "$pin_count signal pins on their planned edges"

# Layers: nothing on the chip's layer, no signal wire above Metal5
puts "Checking the layers"
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set chip_shapes 0
set high_signal 0
foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            if {[$layer getName] eq $chip_layer} {
                incr chip_shapes
            }
            if {!$special && [$layer getRoutingLevel] > $top_level} {
                incr high_signal
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && !$special} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                incr high_signal
                break
            }
        }
    }
}
check {$chip_shapes == 0} "no shape on $chip_layer ($chip_shapes found)"
check {$high_signal == 0} "no signal wiring above $top_signal_layer ($high_signal nets)"

# Scan chains
# Repair may put buffers and delay cells on the scan enable and between the links, so nets are followed
# through them.
proc buffered_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found] && $index < 10000} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [lsearch -exact $found [$out getNet]] < 0} {
                    lappend found [$out getNet]
                }
            }
        }
    }
    return $found
}
puts "Checking the scan chains"
set scan_flops {}
set plain_flops {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"
              && ![string match "*slgcp*" [$master getName]] && ![string match "*lgcp*" [$master getName]]} {
        lappend plain_flops $inst
    }
}
puts "Scan flip-flops: [llength $scan_flops], other registers: [llength $plain_flops]"
set scan_set {}
foreach inst $scan_flops {
    dict set scan_set [$inst getName] 1
}
foreach inst $plain_flops {
    if {![string match $synchronizer_pattern [$inst getName]]} {
        fail "[$inst getName] ([[$inst getMaster] getName]) is not a scan flip-flop"
    }
}
check {[llength $scan_flops] > 0} "the design has scan flip-flops"

set scan_enable [$block findBTerm scan_en]
set enable_net [expr {$scan_enable eq "NULL" ? "NULL" : [$scan_enable getNet]}]
set enable_nets {}
if {$enable_net ne "NULL"} {
    foreach net [buffered_nets $enable_net] {
        dict set enable_nets [$net getName] 1
    }
}
set enable_misses 0
foreach inst $scan_flops {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
        incr enable_misses
    }
}
check {$enable_misses == 0} "every scan enable is on scan_en ($enable_misses elsewhere)"

# Follow each chain from scan_in[i] through SCD and Q to scan_out[i]
set visited {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        fail "chain $chain has no connected scan_in and scan_out ports"
        continue
    }
    set net [$input getNet]
    set length 0
    set last ""
    while {1} {
        set next ""
        set reach [buffered_nets $net]
        foreach hop $reach {
            foreach iterm [$hop getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD" && [dict exists $scan_set [[$iterm getInst] getName]]} {
                    if {$next ne ""} {
                        fail "chain $chain forks at net [$net getName]"
                    }
                    set next [$iterm getInst]
                }
            }
        }
        if {$next eq ""} {
            break
        }
        if {[dict exists $visited [$next getName]]} {
            fail "chain $chain meets [$next getName] twice"
            break
        }
        dict set visited [$next getName] $chain
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain stops at [$next getName], whose Q drives nothing"
            break
        }
    }
    set reached [expr {$last ne "" && [lsearch -exact $reach [$output getNet]] >= 0}]
    if {!$reached} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    } elseif {[string match $synchronizer_pattern [$last getName]]} {
        fail "chain $chain ends on the synchronizer register [$last getName]"
    } else {
        pass "chain $chain: $length flip-flops, ends on [$last getName]"
    }
    lappend lengths $length
}
set stitched [dict size $visited]
check {$stitched == [llength $scan_flops]} "every scan flip-flop is on a chain ($stitched of [llength $scan_flops])"
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check {$spread <= 1} "chains are balanced (lengths [lsort -integer -unique $lengths])"
}

if {$failures} {
    puts "check_floorplan: FAIL ($failures failures)"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
