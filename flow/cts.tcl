# Clock tree

source [file join [file dirname [file normalize [info script]]] backend_setup.tcl]

load_stage $::env(PLACED_ODB) {slow fast}
source $::env(FLOW_SDC)
estimate_parasitics -placement
report_corner_slack placed

# Keep the platform's barred cells out of the tree and the repairs
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clone inverters in the clock path next to their registers
repair_clock_inverters

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drivers
# The trunk and the upper levels from the trunk to the clock gates carry the free-running clock across the
# core and keep strong buffers. Below the gates, each driver is the smallest that keeps its clock pins' slew
# in bounds (small_driver below), and the pads that set a branch's arrival
# are delay cells and the smallest buffer, which take the least power for a given delay.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set branch_master [[ord::get_db] findMaster sg13g2_buf_16]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set pad_masters [lmap name {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
    [ord::get_db] findMaster $name
}]
set small_masters [lmap name {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {[ord::get_db] findMaster $name}]

# Insert a driver after a net's source and move the net's loads to it
# The driven net's name differs from the driver's, since a parasitics reader takes NAME:NODE for a pin of an
# instance NAME.
proc insert_clock_driver {name master x y net loads} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set driven [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $driven setSigType CLOCK
    foreach term $loads {
        $term disconnect
        $term connect $driven
    }
    if {$net ne ""} {
        [$inst findITerm A] connect $net
    }
    [$inst findITerm X] connect $driven
    return $driven
}

# Loads of a net, without its driver
proc net_loads {net} {
    return [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
}

# Loads of a net with their locations
proc located_loads {net} {
    return [lmap term [net_loads $net] {lassign [$term getAvgXY] found x y; list $term $x $y}]
}

# Centre of a group of located loads
proc group_centre {group} {
    set count [llength $group]
    return [list [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / $count}]]
}

# Longer side of the box around a group of loads
proc sinks_span {group} {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Pin channels between facing memories
# No free vertical layer crosses a memory strip, so a clock wire between a channel and the rest of the core runs
# round the strip's end. In the derivative a leaf net that held both a channel's tap registers and registers
# above the inner strip gave those registers 307.7 ps of clock slew at the typical corner and the block's
# latest arrival. With CLOCK_CHANNEL_ZONES set, every split of a group of sinks first parts the sinks of each
# channel from the rest, so that no gate copy, branch or held-back group spans a strip.
set channel_zones [expr {$::env(CLOCK_CHANNEL_ZONES) ne "0"}]
set channel_boxes {}
if {$channel_zones} {
    set macro_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
    foreach lower $macro_boxes {
        foreach upper $macro_boxes {
            if {[$lower xMin] == [$upper xMin] && [$lower yMax] < [$upper yMin]
                && [$upper yMin] - [$lower yMax] <= 200 * $dbu} {
                lappend channel_boxes [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
            }
        }
    }
    if {[llength $channel_boxes] == 0} {
        error "CLOCK_CHANNEL_ZONES is set, and no pin channel lies between facing memories"
    }
    foreach box $channel_boxes {
        puts [format "CTS channel zone x %.2f to %.2f um, y %.2f to %.2f um" [expr {[lindex $box 0] / double($dbu)}] \
            [expr {[lindex $box 2] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}] \
            [expr {[lindex $box 3] / double($dbu)}]]
    }
}

# Channel of a located load, or -1 outside every channel
proc load_zone {load} {
    lassign $load term x y
    set index 0
    foreach box $::channel_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $index
        }
        incr index
    }
    return -1
}

# Whether a group's loads lie in more than one zone (always false without channel zones)
proc mixed_zones {group} {
    if {!$::channel_zones || [llength $group] < 2} {
        return 0
    }
    return [expr {[llength [lsort -unique [lmap load $group {load_zone $load}]]] > 1}]
}

# Split a group of loads in two: with channel zones, a group that spans zones into the first load's zone and
# the rest, and otherwise at the median of its longer side
proc split_sinks {group} {
    if {[mixed_zones $group]} {
        set zone [load_zone [lindex $group 0]]
        set same [lmap load $group {expr {[load_zone $load] == $zone ? $load : [continue]}}]
        set other [lmap load $group {expr {[load_zone $load] != $zone ? $load : [continue]}}]
        return [list $same $other]
    }
    return [split_median $group]
}

# Split a group of loads in two at the median of its longer side
proc split_median {group} {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $group]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

# Setup slack of the placed layout, by register
# The useful skew below comes from these figures, with ideal clocks: for each register, the worst setup slack
# of the paths that it captures (at its data pins) and of the paths that it launches (at its outputs).
set capture_slack [dict create]
set launch_slack [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match sg13g2_*df* [$master getName]]} {
        continue
    }
    set capture 1e9
    set launch 1e9
    foreach term [$inst getITerms] {
        set name [[$term getMTerm] getName]
        if {[$term getNet] eq "NULL" || $name in {CLK RESET_B SET_B}} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/$name]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} {
            continue
        }
        if {[$term isOutputSignal]} {
            set launch [expr {min($launch, $slack)}]
        } else {
            set capture [expr {min($capture, $slack)}]
        }
    }
    dict set capture_slack [$inst getName] $capture
    dict set launch_slack [$inst getName] $launch
}
progress "placed setup slack read at [dict size $capture_slack] registers"

# Copy the widely spread clock gates
set clock_gate_span 250
set clock_gate_sinks 128
source [file join $::env(FLOW_DIR) clock_gates.tcl]

# Repair the clock gates' enable paths against the tree's arrivals
# Port budgets count from the registers' mean clock arrival, and a gate's clock input arrives ahead of its
# registers by its own delay and the two levels below it (0.91 ns at the slow corner for the input FIFO's entry
# gates in this tree). A gate's enable path therefore loses that much against placement, where clocks are
# ideal, and the copies above add wire to the enable nets. Timing is repaired here with each gate's clock input
# set that much early, so that the enable paths that the tree shortens are mended before it is built.
set gate_advance 0.9
set gate_clock_pins [lmap inst [$block getInsts] {
    expr {[$inst getMaster] eq $gate_master ? [get_pins [$inst getName]/CLK] : [continue]}
}]
set_clock_latency -$gate_advance $gate_clock_pins
estimate_parasitics -placement
report_corner_slack gates_early
repair_timing -setup -setup_margin 0.0
unset_clock_latency $gate_clock_pins
detailed_placement
estimate_parasitics -placement
report_corner_slack enables

# Run a trunk from the clock pin to the centre of the core
# The trunk runs north in the west corridor, then east along the middle band, with a driver every 1000 um on
# the clock layers.
set core [$block getCoreArea]
set target_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set target_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_x [expr {max(([$pin_box xMin] + [$pin_box xMax]) / 2.0, [$core xMin] + 10.0 * $dbu)}]
set start_y [expr {max(([$pin_box yMin] + [$pin_box yMax]) / 2.0, [$core yMin] + 2.0 * $dbu)}]
set spacing [expr {1000.0 * $dbu}]
set rise [expr {abs($target_y - $start_y)}]
set length [expr {$rise + abs($target_x - $start_x)}]
set stages [expr {int(ceil($length / $spacing))}]

set net [$block findNet clk]
for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $rise} {
        set x $start_x
        set y [expr {$start_y + ($target_y > $start_y ? $along : -$along)}]
    } else {
        set x [expr {$start_x + ($target_x > $start_x ? 1 : -1) * ($along - $rise)}]
        set y $target_y
    }
    set net [insert_clock_driver clk_trunk_$stage $trunk_master $x $y $net [net_loads $net]]
}
set trunk_end $net
progress [format "trunk of %d drivers over %.0f um" [expr {$stages + 1}] [expr {$length / $dbu}]]

# Hold back the SRAM clock pins and the ungated registers
# Each group of them is hung on the finished tree behind enough buffers to meet its target arrival.
set held_sinks {}
foreach load [located_loads $trunk_end] {
    set term [lindex $load 0]
    if {[[$term getInst] getMaster] ne $gate_master} {
        lappend held_sinks $load
        $term disconnect
    }
}
progress "[llength $held_sinks] SRAM and ungated register clock pins held back"

# Pin capacitance in pF from the slow corner's views, by cell and pin
proc pin_cap {term} {
    set key [[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]
    if {![info exists ::pin_caps($key)]} {
        set ::pin_caps($key) [get_property [lindex [get_lib_pins -quiet */$key] 0] capacitance]
    }
    return $::pin_caps($key)
}

# Wire capacitance per um of the layer that estimates clock wires (the platform's Metal4 figure)
set clock_wire_cap ""
foreach line [split [read [open $::env(PLATFORM_DIR)/setRC.tcl]] \n] {
    if {[regexp {set_layer_rc\s+-layer\s+Metal4\s.*-capacitance\s+(\S+)} $line -> value]} {
        set clock_wire_cap $value
    }
}
if {![string is double -strict $clock_wire_cap]} {
    error "no Metal4 capacitance in the platform's setRC.tcl"
}

# Estimated load of a driver at a point on a group of located loads, in pF
# The wire is taken as 0.7 of the star from the driver to each load, near a short tree's length for up to
# eight loads.
proc estimated_load {x y group} {
    set cap 0.0
    set star 0.0
    foreach load $group {
        lassign $load term lx ly
        set cap [expr {$cap + [pin_cap $term]}]
        set star [expr {$star + abs($lx - $x) + abs($ly - $y)}]
    }
    return [expr {$cap + 0.7 * $star / $::dbu * $::clock_wire_cap}]
}

# Load limits
# Register clock pins are held to 150 ps of slew at the typical corner. From the Liberty tables, the clock gate
# (sg13g2_slgcp_1) gives 105 ps at 23 fF, buf_2 at 47 fF, buf_4 at 94 fF and buf_8 at 187 fF. Routing added 28% to the
# worst clock-pin slew of release 1.3 (108 ps at the tree stage, 138 ps signed off), and limits of 28, 55 and
# 110 fF gave 148 and 153 ps at the tree stage, so the limits aim at 90 ps there. A gate drives its sinks
# directly where they are at most eight and within its limit.
# A leaf spans at most 120 um: in the derivative a leaf of four registers spread along a pin channel carried
# 0.14 pF against an estimate under 0.11 pF and gave its registers 0.24 ns of slew at the slow corner.
set gate_load_limit 0.018
set driver_load_limits [list 0.038 0.076 0.15 0.30]
set cluster_load_limit 0.076
set leaf_span 120

# Smallest driver for an estimated load
proc small_driver {load} {
    foreach master $::small_masters limit $::driver_load_limits {
        if {$load <= $limit} {
            return $master
        }
    }
    return [lindex $::small_masters end]
}

# Split a group of located loads into the parts that one driver each can take
# A group is split while it holds more than eight loads, spans more than the span limit (in database units)
# or its estimated load exceeds the cluster limit. A
# group of n loads is cut across its longer side in proportion to the ceil(n / 8) parts that it needs, so that
# the parts come out nearly full; with channel zones a group that spans zones is split by zone first.
proc cluster_loads {group {span_limit 1e9}} {
    set done {}
    set pending [list $group]
    while {[llength $pending]} {
        set group [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set count [llength $group]
        lassign [group_centre $group] x y
        if {$count == 1 || ($count <= 8 && ![mixed_zones $group] && [sinks_span $group] <= $span_limit
                && [estimated_load $x $y $group] <= $::cluster_load_limit)} {
            lappend done $group
            continue
        }
        if {[mixed_zones $group]} {
            lappend pending {*}[split_sinks $group]
            continue
        }
        set parts [expr {max(2, ($count + 7) / 8)}]
        set first [expr {max(1, round(double($count) * ($parts / 2) / $parts))}]
        set xs [lmap load $group {lindex $load 1}]
        set ys [lmap load $group {lindex $load 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $group]
        lappend pending [lrange $sorted 0 $first-1] [lrange $sorted $first end]
    }
    return $done
}

# Build the tree below one clock gate from its registers' placement
# A gate with at most eight registers within its load limit drives them directly, and one with at most eight
# beyond that limit drives them through one buffer at their centre. A larger gate's registers are clustered by
# location into leaves of at most eight within leaf_span, each driven by the smallest buffer for its load at its
# centre, and the leaves' inputs are clustered again into root groups of at most eight under a buffer each.
# The roots stand beside the gate, so that the weak gate drives only short wires and the roots the long ones. Every larger gate thus has two levels below it, whatever its size, so that gated branches arrive
# together and few pad buffers balance them. Returns the number of buffer levels below the gate.
proc add_cluster_drivers {gate level groups {at_gate 0}} {
    set inputs {}
    set index 0
    foreach group $groups {
        lassign [group_centre $group] x y
        if {$at_gate} {
            lassign [[$gate findITerm GCLK] getAvgXY] found x y
        }
        set master [small_driver [estimated_load $x $y $group]]
        set name [$gate getName]_clk_${level}_$index
        insert_clock_driver $name $master [expr {$x - [$master getWidth] / 2}] $y "" \
            [lmap load $group {lindex $load 0}]
        set input [[[ord::get_db_block] findInst $name] findITerm A]
        lassign [$input getAvgXY] found ix iy
        lappend inputs [list $input $ix $iy]
        dict incr ::branch_masters [$master getName]
        incr index
    }
    return $inputs
}

proc build_gated_branch {gate loads} {
    set output [[$gate findITerm GCLK] getNet]
    foreach load $loads {
        [lindex $load 0] disconnect
    }
    lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
    if {[llength $loads] <= 8 && ![mixed_zones $loads]} {
        if {[estimated_load $gate_x $gate_y $loads] <= $::gate_load_limit} {
            set items $loads
            set level 0
        } else {
            set items [add_cluster_drivers $gate 1 [list $loads]]
            set level 1
        }
    } else {
        set leaves [add_cluster_drivers $gate 1 [cluster_loads $loads [expr {$::leaf_span * $::dbu}]]]
        set items [add_cluster_drivers $gate 0 [cluster_loads $leaves] 1]
        set level 2
    }
    if {[llength $items] > 8} {
        error "clock gate [$gate getName] would drive [llength $items] pins"
    }
    foreach load $items {
        [lindex $load 0] connect $output
    }
    return $level
}

# Drive a group of loads from a buffer at its centre through the given number of stages
# This builds the upper tree, from the trunk to the clock gates. Groups are halved at the median of their
# longer side, up to four ways a stage, until each part fits the stages below it with eight loads a leaf. The
# root buffer's input and location are returned as a load for the level above.
proc build_branch {name group depth} {
    if {$depth > 1} {
        set capacity [expr {8 * 4 ** ($depth - 2)}]
        set parts [list $group]
        while {[llength $parts] < 4 && [tcl::mathfunc::max {*}[lmap part $parts {llength $part}]] > $capacity} {
            set parts [concat {*}[lmap part $parts {split_median $part}]]
        }
        # With channel zones, parts that span zones are then split by zone, up to the fanout limit of eight
        while {[llength $parts] < 8} {
            set mixed [lsearch -all [lmap part $parts {mixed_zones $part}] 1]
            if {[llength $mixed] == 0} {
                break
            }
            set index [lindex $mixed 0]
            set parts [lreplace $parts $index $index {*}[split_sinks [lindex $parts $index]]]
        }
        set group {}
        set index 0
        foreach part $parts {
            lappend group [build_branch ${name}_$index $part [expr {$depth - 1}]]
            incr index
        }
        set master $::branch_master
    } else {
        set master $::leaf_master
    }
    lassign [group_centre $group] x y
    set driven [insert_clock_driver $name $master [expr {$x - [$master getWidth] / 2}] $y "" \
        [lmap load $group {lindex $load 0}]]
    lappend ::tree_nets $driven
    set input [[[ord::get_db_block] findInst $name] findITerm A]
    lassign [$input getAvgXY] found x y
    return [list $input $x $y]
}

# Count the stages that a number of loads needs
proc branch_depth {count} {
    set depth 1
    while {8 * 4 ** ($depth - 1) < $count} {
        incr depth
    }
    return $depth
}

# Build the branches below the clock gates
set gates {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL" && [llength [net_loads $output]]} {
        lappend gates $inst
    }
}
set branch_masters [dict create]
set gate_sinks [dict create]
set depths [dict create]
foreach inst $gates {
    set loads [located_loads [[$inst findITerm GCLK] getNet]]
    dict set gate_sinks [$inst getName] $loads
    dict incr depths [build_gated_branch $inst $loads]
}
set built [tcl::mathop::+ 0 {*}[dict values $branch_masters]]
progress "$built buffers below [llength $gates] clock gates ([join [lmap {k v} $branch_masters {list $v $k}] {, }])"
dict for {depth count} $depths {
    puts "CTS $count clock gates with $depth buffer levels below them"
}

# Build the tree from the trunk to the clock gates
set tree_nets {}
set gate_loads [located_loads $trunk_end]
foreach load $gate_loads {
    [lindex $load 0] disconnect
}
set tree_depth [branch_depth [llength $gate_loads]]
[lindex [build_branch clk_tree $gate_loads $tree_depth] 0] connect $trunk_end
progress "[llength $tree_nets] buffers in $tree_depth stages from the trunk to [llength $gate_loads] clock gates"

# Legalize the tree
detailed_placement
estimate_parasitics -placement
read_built_constraints

# Group the held-back sinks by location, SRAMs apart from registers
set held_groups {}
foreach kind {macro register} {
    set group [lmap load $held_sinks {
        expr {[[[[lindex $load 0] getInst] getMaster] isBlock] == ($kind eq "macro") ? $load : [continue]}
    }]
    set pending [list $group]
    while {[llength $pending]} {
        set group [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength $group] > 8 || ([llength $group] > 1 && [sinks_span $group] > 100 * $dbu) || [mixed_zones $group]} {
            lappend pending {*}[split_sinks $group]
        } elseif {[llength $group]} {
            lappend held_groups [list $kind $group]
        }
    }
}

# Hang each held-back group on the nearest leaf of the tree behind the smallest buffer for its load
# Only the tree above the gates carries the free-running clock, so its leaves are the candidates.
set leaf_nets [lmap net $tree_nets {
    expr {[[[$net getFirstOutput] getInst] getMaster] eq $leaf_master ? $net : [continue]}
}]
set held_drivers {}
set index 0
foreach entry $held_groups {
    lassign $entry kind group
    lassign [group_centre $group] x y
    set best ""
    set best_distance 1e12
    foreach net $leaf_nets {
        if {[llength [net_loads $net]] >= 8} {
            continue
        }
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of the tree has room for held-back group $index"
    }
    set master [small_driver [estimated_load $x $y $group]]
    insert_clock_driver clk_held_$index $master $x $y $best [lmap load $group {lindex $load 0}]
    lappend held_drivers [list $kind clk_held_$index $x $y $group]
    incr index
}
estimate_parasitics -placement
progress "[llength $held_groups] groups of held-back sinks hung on the tree"

# Mean clock arrival at a group's pins
proc group_arrival {group} {
    set sum 0.0
    foreach load $group {
        set term [lindex $load 0]
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $group]}]
}

# Useful skew of a group of registers from the placed layout's slack
# A group whose worst captured path has less than the margin and whose worst launched path has more is clocked
# later, by the smaller of its shortfall and half the difference, so that neither side ends below the other;
# one that launches short of the margin and captures with more is clocked earlier in the same way. The shift
# is at most CLOCK_SKEW_MAX either way, and less where the insertion and skew limits require (below). Routing costs the longest paths more than the estimates show, which
# the margin covers; SRAM pins and registers that capture nothing or launch nothing keep no shift.
set skew_margin $::env(CLOCK_SKEW_MARGIN)
set skew_max $::env(CLOCK_SKEW_MAX)
proc group_shift {group} {
    set capture 1e9
    set launch 1e9
    foreach load $group {
        set name [[[lindex $load 0] getInst] getName]
        if {![dict exists $::capture_slack $name]} {
            return 0.0
        }
        set capture [expr {min($capture, [dict get $::capture_slack $name])}]
        set launch [expr {min($launch, [dict get $::launch_slack $name])}]
    }
    if {$capture > 1e8 || $launch > 1e8} {
        return 0.0
    }
    if {$capture < $::skew_margin && $launch > $capture} {
        return [expr {min($::skew_late, $::skew_margin - $capture, ($launch - $capture) / 2.0)}]
    }
    if {$launch < $::skew_margin && $capture > $launch} {
        return [expr {-min($::skew_early, $::skew_margin - $launch, ($capture - $launch) / 2.0)}]
    }
    return 0.0
}

# Target arrival: the 90th percentile of the gated branches' mean arrivals before padding
set gate_arrivals [lsort -real [lmap inst $gates {group_arrival [dict get $gate_sinks [$inst getName]]}]]
set target [lindex $gate_arrivals [expr {int(0.9 * ([llength $gate_arrivals] - 1))}]]

# Shifts leave 0.3 ns of the insertion and skew limits for the spread within branches and for routing: the
# derivative's tree read 0.563 ns of skew with 0.25 ns left
set skew_late [expr {max(0.0, min($skew_max, $::env(CLOCK_LATENCY_LIMIT) - 0.3 - $target,
    $::env(CLOCK_SKEW_LIMIT) - 0.3))}]
set skew_early [expr {max(0.0, min($skew_max, $::env(CLOCK_SKEW_LIMIT) - 0.3 - $skew_late))}]
puts [format "CTS target arrival %.3f ns, useful skew at most %+.3f and %+.3f ns" $target $skew_late -$skew_early]

# Branches to balance: each gate's registers, padded at the gate's clock input, and each held-back group,
# padded at its driver's input
set balanced {}
foreach inst $gates {
    set group [dict get $gate_sinks [$inst getName]]
    lappend balanced [list gate [$inst getName] [$inst findITerm CLK] $group [group_shift $group]]
}
foreach entry $held_drivers {
    lassign $entry kind name x y group
    lappend balanced [list $kind $name [[$block findInst $name] findITerm A] $group [group_shift $group]]
}
set shifted [lmap entry $balanced {expr {[lindex $entry 4] != 0.0 ? [lindex $entry 1] : [continue]}}]
progress "[llength $shifted] of [llength $balanced] branches shifted for useful skew"
foreach entry $balanced {
    lassign $entry kind name term group shift
    if {$shift != 0.0} {
        puts [format "CTS skew %-50s %3d sinks %+.3f ns" $name [llength $group] $shift]
    }
}

# Pad each branch with buffers up to its target
# The target is the 90th percentile of the gated branches' mean arrivals before padding, plus the branch's
# useful skew; SRAMs
# aim 0.1 ns earlier, which gives their read path more time and their data inputs more hold margin (their hold
# time is about 1 ns at the slow corner). The first two rounds stop short of the target and the last rounds to
# the nearest pad.
set sram_clock_advance 0.10
# Nominal delays of the pads at the slow corner with one clock pin as load (Liberty tables)
set pad_delays {0.60 0.32 0.24 0.14}
foreach round {1 2 3} {
    set padded 0
    foreach entry $balanced {
        lassign $entry kind name term group shift
        set aim [expr {$target + $shift - ($kind eq "macro" ? $sram_clock_advance : 0.0)}]
        set need [expr {$aim - [group_arrival $group]}]
        lassign [$term getAvgXY] found x y
        set pad 0
        foreach master $pad_masters delay $pad_delays {
            # The last round rounds to the nearest of the smallest pad
            set fit [expr {$round == 3 && $master eq [lindex $pad_masters end] ? $delay / 2.0 : $delay}]
            while {$need >= $fit} {
                insert_clock_driver ${name}_clkpad_${round}_$pad $master $x $y [$term getNet] [list $term]
                set need [expr {$need - $delay}]
                incr pad
                incr padded
            }
        }
    }
    estimate_parasitics -placement
    progress "round $round padded the branches with $padded buffers"
}
set arrivals [lmap entry $balanced {group_arrival [lindex $entry 3]}]
puts [format "CTS branch arrivals %.3f to %.3f ns, target %.3f ns" [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] $target]

# Clock buffers by cell
proc count_clock_buffers {label} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clk* [$inst getName]] || [string match *_clk* [$inst getName]]} {
            dict incr counts [[$inst getMaster] getName]
        }
    }
    puts "CTS clock buffers $label: [tcl::mathop::+ 0 {*}[dict values $counts]] ([join [lmap {k v} [lsort -stride 2 $counts] {list $v $k}] {, }])"
}
count_clock_buffers tree
report_corner_slack tree
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report_dir/tree_setup_slow.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded >> $report_dir/tree_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $report_dir/tree_hold_fast.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded >> $report_dir/tree_hold_fast.rpt

# Repair setup and hold at both corners
# A small hold margin covers the difference between placement estimates and the extracted layout.
repair_timing -setup_margin 0.0 -hold_margin 0.03 -verbose
progress "timing repaired"

# Remove strings of rebuffer cells, and repair those paths by sizing
source $::env(FLOW_DIR)/rebuffer_strings.tcl
if {[remove_rebuffer_strings] > 0} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -skip_buffering
    repair_timing -hold -hold_margin 0.03
    progress "rebuffer strings removed"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack cts
count_clock_buffers cts
report_checks -path_delay max -scenes slow -format full_clock_expanded > $report_dir/cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded > $report_dir/cts_hold_fast.rpt

save_stage 7_cts.odb
