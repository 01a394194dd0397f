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

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set branch_master [[ord::get_db] findMaster sg13g2_buf_16]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set delay_master [[ord::get_db] findMaster sg13g2_buf_4]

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

# Copy the widely spread clock gates
set clock_gate_span 250
set clock_gate_sinks 128
source [file join $::env(FLOW_DIR) clock_gates.tcl]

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

# Drive a group of loads from a buffer at its centre through the given number of stages
# Groups are halved at the median of their longer side, up to four ways a stage, until each part fits the
# stages below it with eight loads a leaf. Equal parts put every load the same number of stages below the
# root, and a small group gets a chain of single buffers instead of fewer stages. The root buffer's input and
# location are returned as a load for the level above.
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

# Build the branches below the clock gates, all of the same depth
# sg13g2_slgcp_1 is too weak to drive a wide net, so each gate drives only its branch's root buffer beside it.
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
set gated_depth [branch_depth [tcl::mathfunc::max {*}[lmap inst $gates {
    llength [net_loads [[$inst findITerm GCLK] getNet]]
}]]]
set tree_nets {}
foreach inst $gates {
    set output [[$inst findITerm GCLK] getNet]
    set loads [located_loads $output]
    foreach load $loads {
        [lindex $load 0] disconnect
    }
    [lindex [build_branch [$inst getName]_clk $loads $gated_depth] 0] connect $output
}
progress "[llength $tree_nets] buffers in [llength $gates] gated branches of $gated_depth stages"

# Delay the clock of the stage-one butterfly registers
# Their data comes from the input FIFO's read multiplexer through about 45 gates, which missed setup by up
# to 0.34 ns at the slow corner on the routed layout, while the paths that they launch kept 0.45 ns. Each
# buffer between a copy of their clock gate and its branch moves their edge 0.12 to 0.15 ns later at the
# slow corner, with placement estimates as on the extracted layout. Four made these registers
# the latest sinks, 0.64 ns after the earliest, over the block's skew limit of 0.6 ns; three stay within it,
# and the read-select registers that launch these paths are clocked one buffer earlier instead (below).
# The repairs below see the skewed tree. The derivative's butterfly registers launch its closest paths into the
# stage-one multipliers (+0.15 ns after the tree with three buffers, against +0.46 ns into them), so it takes
# two (CLOCK_SKEW_STAGES in the flow settings).
set skewed_gates {*u_front.u_stage_one.u_gate_butterfly.u_gate*}
set skew_stages $::env(CLOCK_SKEW_STAGES)
set skewed 0
foreach inst $gates {
    if {![string match $skewed_gates [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    lassign [[$inst findITerm GCLK] getAvgXY] found x y
    for {set stage 0} {$stage < $skew_stages} {incr stage} {
        set net [insert_clock_driver [$inst getName]_skew_$stage $delay_master $x $y $net [net_loads $net]]
    }
    incr skewed
}
if {$skewed == 0} {
    error "no clock gate matches $skewed_gates"
}
progress "$skewed clock gates delayed by $skew_stages buffers"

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

# Hang each held-back group on the nearest leaf of the tree behind a buffer at its centre
# Only the tree above the gates carries the free-running clock, so its leaves are the candidates.
set leaf_nets [lmap net $tree_nets {
    expr {[[[$net getFirstOutput] getInst] getMaster] eq $leaf_master ? $net : [continue]}
}]
set group_drivers {}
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
    insert_clock_driver clk_held_$index $leaf_master $x $y $best [lmap load $group {lindex $load 0}]
    lappend group_drivers [list $kind clk_held_$index $x $y $group]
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

# Mean late clock arrival at the registers that the tree reaches
# This is the arrival that insertion delay and skew are judged on, so the groups are padded against it rather
# than against the mean that the port budgets take.
proc register_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[sta::is_clock $pin]} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# Pad each group with buffers up to its target
# Registers aim at the gated registers' mean arrival. SRAMs aim 0.1 ns earlier, which gives their read path
# more time and their data inputs more hold margin (their hold time is about 1 ns at the slow corner). The
# first two rounds stop short of the target and the last rounds to the nearest buffer.
set sram_clock_advance 0.10
set register_mean [register_arrival]
set pad_delay 0.12

# Clock the input FIFO's read-select registers two buffers earlier
# They launch the stage-one butterfly paths, the deepest in the block, whose capture edge is delayed above.
# Their own data inputs kept more than 1.3 ns of setup slack, and they stay later than the earliest sinks.
# The derivative's smaller tree would put them 0.18 ns before its earliest other sinks and over the skew limit,
# while its paths from them kept +0.68 ns, so it does not advance them (CLOCK_REGISTER_ADVANCE).
set advanced_registers {*u_input_fifo.read_select*}
set register_advance $::env(CLOCK_REGISTER_ADVANCE)
proc group_advance {group} {
    foreach load $group {
        if {[string match $::advanced_registers [[[lindex $load 0] getInst] getName]]} {
            return $::register_advance
        }
    }
    return 0.0
}

foreach round {1 2 3} {
    set padded 0
    foreach entry $group_drivers {
        lassign $entry kind name x y group
        set target [expr {$register_mean - ($kind eq "macro" ? $sram_clock_advance : [group_advance $group])}]
        set arrival [group_arrival $group]
        set count [expr {int(floor(($target - $arrival) / $pad_delay + ($round == 3 ? 0.5 : 0.0)))}]
        for {set pad 0} {$pad < $count} {incr pad} {
            set input [[$block findInst $name] findITerm A]
            set net [$input getNet]
            insert_clock_driver ${name}_pad_${round}_$pad $delay_master $x $y $net [list $input]
            incr padded
        }
    }
    estimate_parasitics -placement
    progress "round $round padded the held-back groups with $padded buffers"
}
foreach entry $group_drivers {
    lassign $entry kind name x y group
    puts [format "CTS %-14s %2d %-8s pins at %.3f ns, registers' mean %.3f ns" $name [llength $group] $kind \
        [group_arrival $group] $register_mean]
}
estimate_parasitics -placement
report_corner_slack tree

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
report_checks -path_delay max -scenes slow -format full_clock_expanded > $report_dir/cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded > $report_dir/cts_hold_fast.rpt

save_stage 7_cts.odb
